// Asynchronous FIFO from the forwarded clock into core_clk.
// Gray-coded pointers cross through 3-stage synchronizers, and the read side
// keeps one output register. A word that arrives while the FIFO is full is
// dropped and counted in a Gray-coded counter that crosses the same way.
// The read side flags, a cycle late, when it sees HIGH_WATER words or more.
module rx_fifo #(
  parameter int DEPTH = fhr_pkg::RX_FIFO_DEPTH,
  parameter int WIDTH = 34,
  // Up to 11 words can follow the one that reaches the mark before the write
  // side sees the core side read again, so the mark leaves room for them.
  parameter int HIGH_WATER = DEPTH - 11
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic             high_water,
  output logic [1:0]       overflow_words
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [3:0] gray4_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  logic [PTR_BITS-1:0] write_binary;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_binary_next;
  logic [PTR_BITS-1:0] write_gray_next;
  logic [PTR_BITS-1:0] read_gray_sync;
  logic                full;
  logic                full_next;
  logic                write_accept;
  logic [3:0]          drop_binary;
  logic [3:0]          drop_gray;

  assign write_accept = write_valid && !full;
  assign write_binary_next = write_binary + PTR_BITS'(write_accept);
  assign write_gray_next = to_gray(write_binary_next);
  // both outcomes are compared ahead of the write decision
  logic [PTR_BITS-1:0] read_gray_full;
  logic                full_if_write;
  logic                full_if_hold;

  assign read_gray_full = {~read_gray_sync[PTR_BITS-1:PTR_BITS-2], read_gray_sync[PTR_BITS-3:0]};
  assign full_if_write = (to_gray(write_binary + 1'b1) == read_gray_full);
  assign full_if_hold = (write_gray == read_gray_full);
  assign full_next = write_accept ? full_if_write : full_if_hold;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b0;
      drop_binary <= '0;
      drop_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= full_next;
      if (write_valid && full) begin
        drop_binary <= drop_binary + 4'd1;
        drop_gray <= (drop_binary + 4'd1) ^ ((drop_binary + 4'd1) >> 1);
      end
    end
  end

  // reset clears the entries through the shared write data
  logic [WIDTH-1:0] write_masked;

  assign write_masked = write_rst_n ? write_data : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] entry;

    always_ff @(posedge write_clk) begin
      if (!write_rst_n || (write_accept && write_binary[ADDR_BITS-1:0] == ADDR_BITS'(i))) begin
        entry <= write_masked;
      end
    end

    assign memory[i] = entry;
  end

  fhr_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk        (write_clk),
    .rst_n_sync (write_rst_n),
    .d          (read_gray),
    .q          (read_gray_sync)
  );

  // read side
  logic [PTR_BITS-1:0] read_binary;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_binary_next;
  logic [PTR_BITS-1:0] read_gray_next;
  logic [PTR_BITS-1:0] write_gray_sync;
  logic                empty;
  logic                empty_next;
  logic                read_take;
  logic [3:0]          drop_gray_sync;
  logic [3:0]          drop_seen;
  logic [3:0]          drop_now;

  assign read_take = !empty && (!read_valid || read_ready);
  assign read_binary_next = read_binary + PTR_BITS'(read_take);
  assign read_gray_next = to_gray(read_binary_next);
  // both outcomes are compared ahead of the read decision
  logic empty_if_read;
  logic empty_if_hold;

  assign empty_if_read = (to_gray(read_binary + 1'b1) == write_gray_sync);
  assign empty_if_hold = (read_gray == write_gray_sync);
  assign empty_next = read_take ? empty_if_read : empty_if_hold;

  fhr_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk        (read_clk),
    .rst_n_sync (read_rst_n),
    .d          (write_gray),
    .q          (write_gray_sync)
  );

  fhr_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_drop_count_sync (
    .clk        (read_clk),
    .rst_n_sync (read_rst_n),
    .d          (drop_gray),
    .q          (drop_gray_sync)
  );

  // words held, as the read side sees them
  logic [PTR_BITS-1:0] held_words;

  assign held_words = gray_to_binary(write_gray_sync) - read_binary;

  assign drop_now = gray4_to_binary(drop_gray_sync);
  assign overflow_words = 2'(drop_now - drop_seen);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
      read_valid <= 1'b0;
      read_data <= '0;
      drop_seen <= '0;
      high_water <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= empty_next;
      drop_seen <= drop_now;
      high_water <= (held_words >= PTR_BITS'(HIGH_WATER));
      if (read_take) begin
        read_valid <= 1'b1;
        read_data <= memory[read_binary[ADDR_BITS-1:0]];
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

endmodule
