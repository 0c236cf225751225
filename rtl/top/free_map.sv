// Free map with a two-level find-first and a candidate held ready in each way.
// Ids are split by their low bit into two ways, and each way keeps its own
// candidate, so that two ids can be taken a cycle. In each way the first stage
// picks the first non-empty group and registers its bits; the second picks the
// first bit, masking the id taken in the cycle before, since the registered
// group was read before that id left the map. The map takes FREES frees a
// cycle, each through a row and column decode of its own.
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
  input  logic [1:0]         take,
  output logic [1:0]         candidate_valid,
  output logic [ID_BITS-1:0] candidate_id [2],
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

  // stage 1: first non-empty group of each way
  logic [GROUPS-1:0]     group_any [2];
  logic [GROUPS-1:0]     group_first [2];
  logic [WIDTH-1:0]      group_bits [2];
  logic [GROUP_BITS-1:0] group_index [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[w][g] = 1'b0;
        for (int i = 0; i < WIDTH; i++) begin
          group_any[w][g] = group_any[w][g] | map[(g * WIDTH + i) * 2 + w];
        end
      end
      group_first[w] = group_any[w] & (~group_any[w] + 1'b1);
      group_index[w] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_first[w][g]) begin
          group_index[w] = GROUP_BITS'(g);
        end
      end
      group_bits[w] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < WIDTH; i++) begin
          group_bits[w][i] = group_bits[w][i] | (group_first[w][g] && map[(g * WIDTH + i) * 2 + w]);
        end
      end
    end
  end

  logic [1:0]            first_valid;
  logic [GROUP_BITS-1:0] first_group [2];
  logic [WIDTH-1:0]      first_bits [2];

  // stage 2: first free bit of that group
  logic [1:0]            last_valid;
  logic [ID_BITS-1:0]    last_id [2];
  logic [WIDTH-1:0]      bits [2];
  logic [WIDTH-1:0]      bit_first [2];
  logic [INDEX_BITS-1:0] bit_index [2];
  logic [ID_BITS-1:0]    found_id [2];
  logic [1:0]            found;
  logic [1:0]            load;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      bits[w] = first_bits[w];
      if (last_valid[w] && (last_id[w][ID_BITS-1:INDEX_BITS+1] == first_group[w])) begin
        bits[w][last_id[w][INDEX_BITS:1]] = 1'b0;
      end
      bit_first[w] = bits[w] & (~bits[w] + 1'b1);
      bit_index[w] = '0;
      for (int i = 0; i < WIDTH; i++) begin
        if (bit_first[w][i]) begin
          bit_index[w] = INDEX_BITS'(i);
        end
      end
      found[w] = first_valid[w] && (bits[w] != '0);
      found_id[w] = {first_group[w], bit_index[w], w[0]};
      load[w] = found[w] && (!candidate_valid[w] || take[w]);
    end
  end

  // Set and clear masks from row and column decodes, so that each map bit
  // takes a few small gates rather than an enable and a decode of its own.
  // The reset comes in through the first set decode and sets every bit.
  localparam int ROWS = TOTAL / 16;

  logic [ROWS-1:0]       set_row [FREES];
  logic [15:0]           set_column [FREES];
  logic [GROUPS-1:0]     clear_row [2];
  logic [WIDTH-1:0]      clear_column [2];
  logic [TOTAL-1:0]      set_mask;
  logic [TOTAL-1:0]      clear_mask;

  always_comb begin
    for (int k = 0; k < FREES; k++) begin
      for (int r = 0; r < ROWS; r++) begin
        set_row[k][r] = ((k == 0) && !rst_n) || (free_valid[k] && (free_id[k][ID_BITS-1:4] == (ID_BITS - 4)'(r)));
      end
      for (int c = 0; c < 16; c++) begin
        set_column[k][c] = ((k == 0) && !rst_n) || (free_id[k][3:0] == 4'(c));
      end
    end
    for (int w = 0; w < 2; w++) begin
      for (int g = 0; g < GROUPS; g++) begin
        clear_row[w][g] = load[w] && (found_id[w][ID_BITS-1:INDEX_BITS+1] == GROUP_BITS'(g));
      end
      for (int i = 0; i < WIDTH; i++) begin
        clear_column[w][i] = (found_id[w][INDEX_BITS:1] == INDEX_BITS'(i));
      end
    end
    for (int i = 0; i < TOTAL; i++) begin
      set_mask[i] = 1'b0;
      for (int k = 0; k < FREES; k++) begin
        set_mask[i] = set_mask[i] | (set_row[k][i / 16] && set_column[k][i % 16]);
      end
      clear_mask[i] = clear_row[i % 2][i / (2 * WIDTH)] && clear_column[i % 2][(i / 2) % WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    used <= (used & ~set_mask) | clear_mask;
  end

  // Free count. The sum of this cycle's frees is added ahead, and the count
  // of takes, which the grant arbiter settles late, picks among three results.
  logic [ID_BITS:0] count_freed;
  logic [ID_BITS:0] count_next;

  always_comb begin
    count_freed = free_count;
    for (int k = 0; k < FREES; k++) begin
      count_freed = count_freed + (ID_BITS + 1)'(free_valid[k]);
    end
    case (take)
      2'b00:   count_next = count_freed;
      2'b11:   count_next = count_freed - (ID_BITS + 1)'(2);
      default: count_next = count_freed - (ID_BITS + 1)'(1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
      last_valid <= '0;
      candidate_valid <= '0;
      free_count <= (ID_BITS + 1)'(TOTAL);
      for (int w = 0; w < 2; w++) begin
        first_group[w] <= '0;
        first_bits[w] <= '0;
        last_id[w] <= '0;
        candidate_id[w] <= '0;
      end
    end else begin
      free_count <= count_next;
      for (int w = 0; w < 2; w++) begin
        first_valid[w] <= (group_any[w] != '0);
        first_group[w] <= group_index[w];
        first_bits[w] <= group_bits[w];
        last_valid[w] <= load[w];
        last_id[w] <= found_id[w];
        if (load[w]) begin
          candidate_id[w] <= found_id[w];
          candidate_valid[w] <= 1'b1;
        end else if (take[w]) begin
          candidate_valid[w] <= 1'b0;
        end
      end
    end
  end

endmodule
