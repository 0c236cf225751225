// Descriptor store: SRAM A holds descriptor bits 63:0 and SRAM B bits 127:64.
// A read takes both memories at one address. The release engine reads first,
// then the links write, and the reclaim engine reads only when no link is
// waiting. A link offers both halves of a descriptor at once, and A and B
// each take one link's half in round robin, so the two halves of one
// descriptor may be written in different cycles. The B half gets the link's
// port number in bits 108:106.
module desc_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         release_read_valid,
  input  logic [7:0]   release_read_id,
  input  logic         reclaim_read_valid,
  input  logic [7:0]   reclaim_read_id,
  output logic         reclaim_read_grant,
  output logic         release_read_done,
  output logic         reclaim_read_done,
  output logic [127:0] read_data,

  input  logic [7:0]   write_valid_a,
  input  logic [7:0]   write_valid_b,
  input  logic [7:0]   write_id [8],
  input  logic [63:0]  write_data_a [8],
  input  logic [63:0]  write_data_b [8],
  output logic [7:0]   write_ack_a,
  output logic [7:0]   write_ack_b
);

  // arbitration
  logic       read_now;
  logic [7:0] read_id;
  logic [7:0] request_a;
  logic [7:0] request_b;
  logic [7:0] winner_a;
  logic [7:0] winner_b;

  assign reclaim_read_grant = reclaim_read_valid && !release_read_valid && (write_valid_a == '0) && (write_valid_b == '0);
  assign read_now = release_read_valid || reclaim_read_grant;
  assign read_id = release_read_valid ? release_read_id : reclaim_read_id;
  assign request_a = write_valid_a & {8{!release_read_valid}};
  assign request_b = write_valid_b & {8{!release_read_valid}};
  assign write_ack_a = winner_a;
  assign write_ack_b = winner_b;

  round_robin #(
    .N (8)
  ) u_arbiter_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_a),
    .advance (1'b1),
    .grant   (winner_a)
  );

  round_robin #(
    .N (8)
  ) u_arbiter_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_b),
    .advance (1'b1),
    .grant   (winner_b)
  );

  // write mux
  logic [7:0]  id_a;
  logic [7:0]  id_b;
  logic [63:0] data_a;
  logic [63:0] data_b;

  always_comb begin
    id_a = '0;
    id_b = '0;
    data_a = '0;
    data_b = '0;
    for (int p = 0; p < 8; p++) begin
      id_a = id_a | ({8{winner_a[p]}} & write_id[p]);
      id_b = id_b | ({8{winner_b[p]}} & write_id[p]);
      data_a = data_a | ({64{winner_a[p]}} & write_data_a[p]);
      data_b = data_b | ({64{winner_b[p]}} & {write_data_b[p][63:45], 3'(p), write_data_b[p][41:0]});
    end
  end

  // pins
  logic        ce_a;
  logic        we_a;
  logic [7:0]  addr_a;
  logic [63:0] wdata_a;
  logic        ce_b;
  logic        we_b;
  logic [7:0]  addr_b;
  logic [63:0] wdata_b;
  logic [1:0]  release_pipe;
  logic [1:0]  reclaim_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_a <= 1'b0;
      we_a <= 1'b0;
      ce_b <= 1'b0;
      we_b <= 1'b0;
      release_pipe <= '0;
      reclaim_pipe <= '0;
    end else begin
      ce_a <= read_now || (winner_a != '0);
      we_a <= !read_now && (winner_a != '0);
      ce_b <= read_now || (winner_b != '0);
      we_b <= !read_now && (winner_b != '0);
      release_pipe <= {release_pipe[0], release_read_valid};
      reclaim_pipe <= {reclaim_pipe[0], reclaim_read_grant};
    end
  end

  always_ff @(posedge clk) begin
    addr_a <= read_now ? read_id : id_a;
    addr_b <= read_now ? read_id : id_b;
    wdata_a <= data_a;
    wdata_b <= data_b;
  end

  assign release_read_done = release_pipe[1];
  assign reclaim_read_done = reclaim_pipe[1];

  fhr_sram_256x64 u_desc_a (
    .clk   (clk),
    .ce    (ce_a),
    .we    (we_a),
    .addr  (addr_a),
    .wdata (wdata_a),
    .rdata (read_data[63:0])
  );

  fhr_sram_256x64 u_desc_b (
    .clk   (clk),
    .ce    (ce_b),
    .we    (we_b),
    .addr  (addr_b),
    .wdata (wdata_b),
    .rdata (read_data[127:64])
  );

endmodule
