// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 36;
`else
  localparam int PORTS = 4;
`endif
  localparam real PERIOD = 10.0;
  localparam int REPORT_LIMIT = 5;

  logic scan_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // Functional clocks stopped, resets released, shift held
`ifdef SCAN_TOP
  fhr_top dut (
    .rx_fwd_clk(8'h00), .rx_rst_n(8'hff), .rx_data(128'h0), .rx_start(8'h00), .rx_valid(8'h00),
    .core_clk(1'b0), .core_rst_n(1'b1), .tod(64'h0),
    .m_axis_tdata(), .m_axis_tkeep(), .m_axis_tlast(), .m_axis_tuser(), .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .pclk(1'b0), .presetn(1'b1), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'h0), .apb_pwdata(32'h0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_clk(scan_clk), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  `SCAN_DUT dut (
    .rx_fwd_clk(1'b0), .rx_rst_n(1'b1), .rx_data(16'h0), .rx_start(1'b0), .rx_valid(1'b0),
    .core_clk(1'b0), .core_rst_n(1'b1),
    .sec_valid(), .sec_kind(), .sec_data(), .sec_tag(), .sec_credit(1'b0),
    .grant_valid(1'b0), .grant_kind(1'b0), .grant_id(10'h0), .slot_time(16'h0),
    .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(8'h0), .cfg_wdata(32'h0), .cfg_ack(), .cfg_rdata(),
    .scan_clk(scan_clk), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // Shift and compare. Bits enter and leave a quarter period after the falling edge,
  // so that a chain of L flops of either edge, falling-edge flops first, delays by L.
  logic [31:0] length [PORTS];
  logic [PORTS-1:0] sent [$];
  int unsigned seed = 1;
  int cycles;
  int longest;
  int mismatches [PORTS];
  int unknowns [PORTS];
  int compared [PORTS];
  int failures;
  string lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    for (int port = 0; port < PORTS; port++) begin
      length[port] = 'x;
    end
    $readmemh(lengths_file, length);

    longest = 0;
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(length[port]) || length[port] == 0) begin
        $fatal(1, "scan port %0d has no chain length in %s", port, lengths_file);
      end
      if (length[port] > longest) longest = length[port];
    end
    cycles = 2 * longest + 16;
    $display("scan shift: %0d ports, longest chain %0d, %0d cycles, seed %0d", PORTS, longest, cycles, seed);
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [63:0] draw;
      logic [PORTS-1:0] bits;
      @(negedge scan_clk);
      #(PERIOD / 4);

      // Each flop inverts, so a bit leaves inverted after an odd number of stages
      for (int port = 0; port < PORTS; port++) begin
        if (cycle >= length[port]) begin
          logic expected;
          expected = sent[cycle - length[port]][port] ^ length[port][0];
          compared[port]++;
          if ($isunknown(scan_out[port])) begin
            unknowns[port]++;
            if (unknowns[port] + mismatches[port] <= REPORT_LIMIT)
              $display("scan port %0d: cycle %0d: unknown %b", port, cycle, scan_out[port]);
          end else if (scan_out[port] !== expected) begin
            mismatches[port]++;
            if (unknowns[port] + mismatches[port] <= REPORT_LIMIT)
              $display("scan port %0d: cycle %0d: %b, expected %b", port, cycle, scan_out[port], expected);
          end
        end
      end

      draw = {$urandom, $urandom};
      bits = draw[PORTS-1:0];
      sent.push_back(bits);
      scan_in = bits;
    end

    failures = 0;
    for (int port = 0; port < PORTS; port++) begin
      $display("scan port %0d: %0d flops, %0s inversion, %0d bits compared, %0d mismatches, %0d unknown",
               port, length[port], length[port][0] ? "odd" : "even", compared[port], mismatches[port],
               unknowns[port]);
      if (mismatches[port] != 0 || unknowns[port] != 0 || compared[port] < length[port] + 16) failures++;
    end
    if (failures != 0) begin
      $error("%0d of %0d scan ports failed", failures, PORTS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
