// Write crossbar of the sixteen buffer banks.
// Each bank has its own arbiter: a release read of its half row goes first,
// then the eight ports in round robin, ports whose receive FIFO is half full
// ahead of the others. Port p offers on lane l a word for a
// bank b with b mod 4 = l, so a bank picks among eight words only.
// The grant is registered, and the next cycle muxes the word, encodes it and
// registers it at the bank pins.
module write_crossbar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  lane_valid [8],
  input  logic [7:0]  urgent,
  input  logic [1:0]  lane_bank [8][4],
  output logic [3:0]  lane_grant [8],
  input  logic [31:0] issue_data [8][4],
  input  logic [10:0] issue_row [8][4],

  input  logic        read_valid,
  input  logic        read_half,
  input  logic [10:0] read_row,

  output logic        bank_ce [16],
  output logic        bank_we [16],
  output logic [10:0] bank_addr [16],
  output logic [38:0] bank_wdata [16]
);

  // arbitration
  logic [7:0]  request [16];
  logic [7:0]  winner [16];
  logic [15:0] read_hit;

  for (genvar b = 0; b < 16; b++) begin : g_arbiter
    always_comb begin
      read_hit[b] = read_valid && (read_half == b[3]);
      for (int p = 0; p < 8; p++) begin
        request[b][p] = lane_valid[p][b % 4] && (lane_bank[p][b % 4] == 2'(b / 4));
      end
    end

    // Round robin in two classes: urgent ports above the last winner, any
    // urgent port, others above the last winner, any other. The four class
    // tests run side by side. The read blocks the bank after the pick, which
    // keeps the read request out of the arbiter's depth. A blocked bank
    // grants no one and its round robin stays.
    logic [7:0] above;
    logic [7:0] urgent_above;
    logic [7:0] urgent_any;
    logic [7:0] other_above;
    logic [7:0] pick;
    logic [7:0] first;

    assign urgent_any = request[b] & urgent;
    assign urgent_above = urgent_any & above;
    assign other_above = request[b] & above;

    always_comb begin
      if (urgent_above != 8'd0) begin
        pick = urgent_above;
      end else if (urgent_any != 8'd0) begin
        pick = urgent_any;
      end else if (other_above != 8'd0) begin
        pick = other_above;
      end else begin
        pick = request[b];
      end
    end

    assign first = pick & (~pick + 1'b1);
    assign winner[b] = first & {8{!read_hit[b]}};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above <= '0;
      end else if (winner[b] != 8'd0) begin
        for (int i = 0; i < 8; i++) begin
          above[i] <= 1'b0;
          for (int j = 0; j < i; j++) begin
            if (first[j]) begin
              above[i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // each lane asks one bank only
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 4; l++) begin
        lane_grant[p][l] = winner[{lane_bank[p][l], 2'(l)}][p];
      end
    end
  end

  // registered grant
  logic [7:0]  grant [16];
  logic [15:0] grant_read;
  logic [10:0] grant_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        grant[b] <= '0;
      end
      grant_read <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        grant[b] <= winner[b];
      end
      grant_read <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    grant_row <= read_row;
  end

  // mux, encode and bank pins
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [31:0] word;
    logic [10:0] row;
    logic [38:0] code;

    always_comb begin
      word = '0;
      row = '0;
      for (int p = 0; p < 8; p++) begin
        word = word | ({32{grant[b][p]}} & issue_data[p][b % 4]);
        row = row | ({11{grant[b][p]}} & issue_row[p][b % 4]);
      end
    end

    fhr_secded_enc u_encoder (
      .data (word),
      .code (code)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= grant_read[b] || (grant[b] != 8'd0);
        bank_we[b] <= (grant[b] != 8'd0);
      end
    end

    // The pin registers hold the complement, because the kit's flops have
    // only an inverted output and the SRAM pins want the true value.
    logic [10:0] addr_inverted;
    logic [38:0] wdata_inverted;

    always_ff @(posedge clk) begin
      addr_inverted <= ~(grant_read[b] ? grant_row : row);
      wdata_inverted <= ~code;
    end

    assign bank_addr[b] = ~addr_inverted;
    assign bank_wdata[b] = ~wdata_inverted;
  end

endmodule
