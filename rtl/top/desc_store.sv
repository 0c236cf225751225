// Descriptor store: SRAMs A and B of 256 x 64 at one address. A descriptor
// is kept as a head half (pages 0 to 3, length, flow, continued, port) and a
// tail half (pages 4 to 7, next link). A long descriptor, of more than 4
// pages or continued, has its head in A and its tail in B. A short one has
// only its head, in whichever SRAM takes it first, and a map of 256 bits
// records which. So the store writes two short descriptors a cycle. A read
// takes both memories at one address and returns the descriptor in the
// layout of the interface specification, except a release read of the walk
// register's descriptor when that one is short: it takes only the memory
// that holds the head, and the other memory takes a link's write in the same
// cycle. A second map of 256 bits records which descriptors are long. The
// release engine reads first, then the links write, each SRAM taking one link
// in round robin, and the reclaim engine reads only when no link is waiting.
// The head gets the link's port number.
module desc_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         release_read_valid,
  input  logic [7:0]   release_read_id,
  input  logic         release_read_walk,
  input  logic [7:0]   release_walk_id,
  input  logic         reclaim_read_valid,
  input  logic [7:0]   reclaim_read_id,
  output logic         reclaim_read_grant,
  output logic         release_read_done,
  output logic         reclaim_read_done,
  output logic [127:0] read_data,

  input  logic [7:0]   write_valid_head,
  input  logic [7:0]   write_valid_tail,
  input  logic [7:0]   write_short,
  input  logic [7:0]   write_id [8],
  input  logic [63:0]  write_head [8],
  input  logic [63:0]  write_tail [8],
  output logic [7:0]   write_ack_head,
  output logic [7:0]   write_ack_tail
);

  // where each head is (1 for B), and which descriptors are long
  logic [255:0] head_place;
  logic [255:0] long_place;

  // The walk register's descriptor is looked up from its register, beside
  // the release engine's choice of read, so that the lookup stays off the
  // path from the memories' outputs. A descriptor is read only after its
  // write and written again only after it is freed, so both maps hold still
  // while it can be read.
  logic walk_short_in_a;
  logic walk_short_in_b;

  assign walk_short_in_a = !long_place[release_walk_id] && !head_place[release_walk_id];
  assign walk_short_in_b = !long_place[release_walk_id] && head_place[release_walk_id];

  // arbitration: A takes heads, B takes tails and the heads of short
  // descriptors that A does not take in the same cycle, each memory only
  // when no read takes it
  logic       read_now;
  logic       read_a;
  logic       read_b;
  logic [7:0] read_id;
  logic [7:0] request_a;
  logic [7:0] request_b;
  logic [7:0] winner_a;
  logic [7:0] winner_b;

  assign reclaim_read_grant = reclaim_read_valid && !release_read_valid && (write_valid_head == '0) && (write_valid_tail == '0);
  assign read_now = release_read_valid || reclaim_read_grant;
  assign read_a = reclaim_read_grant || (release_read_valid && !(release_read_walk && walk_short_in_b));
  assign read_b = reclaim_read_grant || (release_read_valid && !(release_read_walk && walk_short_in_a));
  assign read_id = release_read_valid ? release_read_id : reclaim_read_id;
  assign request_a = write_valid_head & {8{!read_a}};
  assign request_b = (write_valid_tail | (write_valid_head & write_short & ~winner_a)) & {8{!read_b}};
  assign write_ack_head = winner_a | (winner_b & write_short);
  assign write_ack_tail = winner_b & ~write_short;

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

  // write mux, the port number into the head
  logic [7:0]  id_a;
  logic [7:0]  id_b;
  logic [63:0] data_a;
  logic [63:0] data_b;
  logic        head_in_b;

  always_comb begin
    id_a = '0;
    id_b = '0;
    data_a = '0;
    data_b = '0;
    head_in_b = 1'b0;
    for (int p = 0; p < 8; p++) begin
      logic [63:0] head;
      head = {write_head[p][63:60], 3'(p), write_head[p][56:0]};
      id_a = id_a | ({8{winner_a[p]}} & write_id[p]);
      id_b = id_b | ({8{winner_b[p]}} & write_id[p]);
      data_a = data_a | ({64{winner_a[p]}} & head);
      data_b = data_b | ({64{winner_b[p]}} & (write_short[p] ? head : write_tail[p]));
      head_in_b = head_in_b | (winner_b[p] & write_short[p]);
    end
  end

  // A long head is written in A with its tail in B, in the same cycle or
  // later, so a head in A of a writer that is not short marks it long.
  logic long_in_a;

  always_comb begin
    long_in_a = 1'b0;
    for (int p = 0; p < 8; p++) begin
      long_in_a = long_in_a | (winner_a[p] & !write_short[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_place <= '0;
      long_place <= '0;
    end else begin
      for (int d = 0; d < 256; d++) begin
        if ((winner_b != '0) && head_in_b && (id_b == 8'(d))) begin
          head_place[d] <= 1'b1;
          long_place[d] <= 1'b0;
        end else if ((winner_a != '0) && (id_a == 8'(d))) begin
          head_place[d] <= 1'b0;
          long_place[d] <= long_in_a;
        end
      end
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
  logic        read_b_only;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_a <= 1'b0;
      we_a <= 1'b0;
      ce_b <= 1'b0;
      we_b <= 1'b0;
      release_pipe <= '0;
      reclaim_pipe <= '0;
      read_b_only <= 1'b0;
    end else begin
      ce_a <= read_now || (winner_a != '0);
      we_a <= !read_a && (winner_a != '0);
      ce_b <= read_now || (winner_b != '0);
      we_b <= !read_b && (winner_b != '0);
      read_b_only <= read_now && !read_a;
      release_pipe <= {release_pipe[0], release_read_valid};
      reclaim_pipe <= {reclaim_pipe[0], reclaim_read_grant};
    end
  end

  // The head map is read at the address registered for A, in the cycle in
  // which the memories read, so that the address mux stays out of its path.
  // A read that takes B alone has its head in B, and A may then hold a
  // write's address. No head of the descriptor read is written in that cycle:
  // a descriptor is read only after its write, and written again only after
  // it is freed. A memory that no read and no write takes while the other
  // reads repeats the read, so its output stays known.
  logic        head_in_b_out;
  logic [63:0] data_out_a;
  logic [63:0] data_out_b;
  logic [63:0] head_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_in_b_out <= 1'b0;
    end else begin
      head_in_b_out <= read_b_only || head_place[addr_a];
    end
  end

  assign head_out = head_in_b_out ? data_out_b : data_out_a;

  // layout of the interface specification
  always_comb begin
    read_data = '0;
    read_data[39:0] = head_out[39:0];
    read_data[79:40] = data_out_b[39:0];
    read_data[89:80] = head_out[49:40];
    read_data[91] = head_out[56];
    read_data[99:92] = data_out_b[47:40];
    read_data[105:100] = head_out[55:50];
    read_data[108:106] = head_out[59:57];
  end

  always_ff @(posedge clk) begin
    addr_a <= (read_a || (winner_a == '0)) ? read_id : id_a;
    addr_b <= (read_b || (winner_b == '0)) ? read_id : id_b;
    wdata_a <= data_a;
    wdata_b <= data_b;
  end

  assign release_read_done = release_pipe[1];
  assign reclaim_read_done = reclaim_pipe[1];

  // The release engine never reads a descriptor that a link still waits to
  // write: its COMMIT reaches the wheel only after the write (link_rx).
  for (genvar p = 0; p < 8; p++) begin : g_read_after_write
    assert property (@(posedge clk) disable iff (!rst_n)
      !(release_read_valid && (write_valid_head[p] || write_valid_tail[p]) && (write_id[p] == release_read_id)));
  end

  fhr_sram_256x64 u_desc_a (
    .clk   (clk),
    .ce    (ce_a),
    .we    (we_a),
    .addr  (addr_a),
    .wdata (wdata_a),
    .rdata (data_out_a)
  );

  fhr_sram_256x64 u_desc_b (
    .clk   (clk),
    .ce    (ce_b),
    .we    (we_b),
    .addr  (addr_b),
    .wdata (wdata_b),
    .rdata (data_out_b)
  );

endmodule
