// Free map with a two-level find-first and one candidate held ready.
// Ids are split by their low bit into two ways, and successive candidates
// alternate between the ways while both have free ids. The first stage picks
// the first non-empty group of the preferred way and registers its bits; the
// second picks the first bit, masking the id taken in the cycle before, since
// the registered group was read before that id left the map. The map takes
// FREES frees a cycle, each through a row and column decode of its own.
module free_map #(
  parameter int GROUPS  = 32,
  parameter int WIDTH   = 16,
  parameter int FREES   = 1,
  parameter int ID_BITS = $clog2(2 * GROUPS * WIDTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [FREES-1:0]   free_valid,
  input  logic [ID_BITS-1:0] free_id [FREES],
  input  logic               take,
  output logic               candidate_valid,
  output logic [ID_BITS-1:0] candidate_id,
  output logic [ID_BITS:0]   free_count
);

  localparam int TOTAL      = 2 * GROUPS * WIDTH;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int INDEX_BITS = $clog2(WIDTH);

  logic [TOTAL-1:0] map;
  logic [TOTAL-1:0] used;

  // The register holds used bits, the complement of the map, because the
  // kit's flops have only an inverted output.
  assign map = ~used;

  // stage 1: first non-empty group
  logic [GROUPS-1:0] group_any [2];
  logic              prefer;
  logic              way;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0] way_first [2];
  logic [WIDTH-1:0]  group_bits;
  logic [GROUP_BITS-1:0] group_index;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[w][g] = 1'b0;
        for (int i = 0; i < WIDTH; i++) begin
          group_any[w][g] = group_any[w][g] | map[(g * WIDTH + i) * 2 + w];
        end
      end
    end
    // both ways are searched at once, and the way is picked after
    for (int w = 0; w < 2; w++) begin
      way_first[w] = group_any[w] & (~group_any[w] + 1'b1);
    end
    way = (group_any[prefer] != '0) ? prefer : !prefer;
    group_first = way_first[way];
    group_bits = '0;
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_first[g]) begin
        group_index = GROUP_BITS'(g);
      end
    end
    for (int w = 0; w < 2; w++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < WIDTH; i++) begin
          group_bits[i] = group_bits[i] | (way_first[w][g] && (way == w[0]) && map[(g * WIDTH + i) * 2 + w]);
        end
      end
    end
  end

  logic                  first_valid;
  logic                  first_way;
  logic [GROUP_BITS-1:0] first_group;
  logic [WIDTH-1:0]      first_bits;

  // stage 2: first free bit of that group
  logic                  last_valid;
  logic [ID_BITS-1:0]    last_id;
  logic [WIDTH-1:0]      bits;
  logic [WIDTH-1:0]      bit_first;
  logic [INDEX_BITS-1:0] bit_index;
  logic [ID_BITS-1:0]    found_id;
  logic                  found;
  logic                  load;

  always_comb begin
    bits = first_bits;
    if (last_valid && (last_id[ID_BITS-1:INDEX_BITS+1] == first_group) && (last_id[0] == first_way)) begin
      bits[last_id[INDEX_BITS:1]] = 1'b0;
    end
    bit_first = bits & (~bits + 1'b1);
    bit_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (bit_first[i]) begin
        bit_index = INDEX_BITS'(i);
      end
    end
  end

  assign found = first_valid && (bits != '0);
  assign found_id = {first_group, bit_index, first_way};
  assign load = found && (!candidate_valid || take);

  // Set and clear masks from row and column decodes, so that each map bit
  // takes a few small gates rather than an enable and a decode of its own.
  // The reset comes in through the first set decode and sets every bit.
  localparam int ROWS = TOTAL / 16;

  logic [ROWS-1:0]  set_row [FREES];
  logic [15:0]      set_column [FREES];
  logic [ROWS-1:0]  clear_row;
  logic [15:0]      clear_column;
  logic [TOTAL-1:0] set_mask;
  logic [TOTAL-1:0] clear_mask;

  always_comb begin
    for (int k = 0; k < FREES; k++) begin
      for (int r = 0; r < ROWS; r++) begin
        set_row[k][r] = ((k == 0) && !rst_n) || (free_valid[k] && (free_id[k][ID_BITS-1:4] == (ID_BITS - 4)'(r)));
      end
      for (int c = 0; c < 16; c++) begin
        set_column[k][c] = ((k == 0) && !rst_n) || (free_id[k][3:0] == 4'(c));
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      clear_row[r] = load && (found_id[ID_BITS-1:4] == (ID_BITS - 4)'(r));
    end
    for (int c = 0; c < 16; c++) begin
      clear_column[c] = (found_id[3:0] == 4'(c));
    end
    for (int i = 0; i < TOTAL; i++) begin
      set_mask[i] = 1'b0;
      for (int k = 0; k < FREES; k++) begin
        set_mask[i] = set_mask[i] | (set_row[k][i / 16] && set_column[k][i % 16]);
      end
      clear_mask[i] = clear_row[i / 16] && clear_column[i % 16];
    end
  end

  always_ff @(posedge clk) begin
    used <= (used & ~set_mask) | clear_mask;
  end

  // The sum of this cycle's frees is added ahead of the take, which the grant
  // arbiter settles late.
  logic [ID_BITS:0] count_freed;

  always_comb begin
    count_freed = free_count;
    for (int k = 0; k < FREES; k++) begin
      count_freed = count_freed + (ID_BITS + 1)'(free_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer <= 1'b0;
      first_valid <= 1'b0;
      first_way <= 1'b0;
      first_group <= '0;
      first_bits <= '0;
      last_valid <= 1'b0;
      last_id <= '0;
      candidate_valid <= 1'b0;
      candidate_id <= '0;
      free_count <= (ID_BITS + 1)'(TOTAL);
    end else begin
      first_valid <= (group_any[way] != '0);
      first_way <= way;
      first_group <= group_index;
      first_bits <= group_bits;
      last_valid <= load;
      last_id <= found_id;
      if (load) begin
        candidate_id <= found_id;
        prefer <= !first_way;
      end
      if (load) begin
        candidate_valid <= 1'b1;
      end else if (take) begin
        candidate_valid <= 1'b0;
      end
      free_count <= take ? count_freed - (ID_BITS + 1)'(1) : count_freed;
    end
  end

endmodule
