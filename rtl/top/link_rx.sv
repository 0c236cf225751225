// Receive side of one partition link.
// Every message lands in a FIFO of LINK_FIFO_DEPTH entries, and each entry
// popped returns one credit. The four oldest entries form the write window:
// each of four lanes (bank mod 4) offers the oldest WRITE of its banks that is
// not yet written, and entries pop in order, up to four a cycle, once written.
// DESC, COMMIT and FREE at the head move into small holding registers: a
// descriptor assembled from its 1 to 3 DESCs for the descriptor store, a
// commit for the timing wheel (behind a short commit queue), and a FREE for
// the allocator, which takes all of a FREE's pages at once.
module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,

  input  logic        msg_valid,
  input  logic [1:0]  msg_kind,
  input  logic [31:0] msg_data,
  input  logic [15:0] msg_tag,
  output logic        credit,

  output logic        page_used,
  output logic [1:0]  desc_used,

  output logic [3:0]  lane_valid,
  output logic        urgent,
  output logic [1:0]  lane_bank [4],
  input  logic [3:0]  lane_grant,
  output logic [31:0] issue_data [4],
  output logic [10:0] issue_row [4],

  output logic        desc_valid_head,
  output logic        desc_valid_tail,
  output logic        desc_short,
  output logic [7:0]  desc_id,
  output logic [63:0] desc_head,
  output logic [63:0] desc_tail,
  input  logic        desc_ack_head,
  input  logic        desc_ack_tail,

  output logic        commit_valid,
  output logic [7:0]  commit_desc,
  output logic        commit_gap,
  output logic [5:0]  commit_flow,
  output logic [15:0] commit_slot,
  input  logic        commit_ack,

  output logic        free_valid,
  output logic [1:0]  free_type,
  output logic [1:0]  free_last,
  output logic [3:0][9:0] free_ids,
  input  logic        free_ack
);

  import fhr_pkg::*;

  // The FIFO is four interleaved columns: entry i sits in column i mod 4 and
  // row i / 4, so each window position comes from a different column.
  localparam int DEPTH = LINK_FIFO_DEPTH;
  localparam int ROWS = DEPTH / 4;
  localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;

  // Entry: kind, data and a 15-bit tag. WRITE and DESC drop their always-zero
  // tag bit 15, COMMIT its always-zero tag bit 6, and FREE keeps its type,
  // page count and first id, so that every kind fits.
  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] data;
    logic [14:0] tag;
  } entry_t;

  // Fields the window logic looks at: a WRITE's lane is its bank mod 4, and
  // bank = {word[3] ^ page[0], word[2:0]}
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] lane;
    logic [1:0] bank;
  } head_t;

  function automatic head_t head_fields(input logic [1:0] kind, input logic page_low, input logic [3:0] word_low);
    head_t h;
    h.kind = kind;
    h.lane = word_low[1:0];
    h.bank = {word_low[3] ^ page_low, word_low[2]};
    return h;
  endfunction

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // Grant queue use: word 0 of a page, and the taken count of the first DESC
  // of a descriptor, which is the DESC after the last one of the descriptor
  // before. They are registered, so the allocator counts a use a cycle late
  // and grants no more than it would otherwise.
  logic arrive_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_used <= 1'b0;
      desc_used <= '0;
      arrive_first <= 1'b1;
    end else begin
      page_used <= msg_valid && (msg_kind == MSG_WRITE) && (msg_tag[4:0] == 5'd0);
      desc_used <= (msg_valid && (msg_kind == MSG_DESC) && arrive_first) ? msg_tag[13:12] : 2'd0;
      if (msg_valid && (msg_kind == MSG_DESC)) begin
        arrive_first <= msg_tag[14];
      end
    end
  end

  // incoming entry
  entry_t incoming;
  head_t  incoming_head;

  always_comb begin
    incoming.kind = msg_kind;
    incoming.data = msg_data;
    case (msg_kind)
      MSG_COMMIT: incoming.tag = {msg_tag[15:7], msg_tag[5:0]};
      MSG_FREE:   incoming.tag = {1'b0, msg_tag[13:12], msg_tag[15:14], msg_tag[9:0]};
      default:    incoming.tag = msg_tag[14:0];
    endcase
  end

  assign incoming_head = head_fields(incoming.kind, incoming.tag[5], incoming.tag[3:0]);

  // A local copy of the enable keeps its fan-out out of the bank arbiter loop.
  logic enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enable;
    end
  end

  // pointers as row and column
  logic [ROW_BITS-1:0] write_row;
  logic [1:0]          write_column;
  logic [ROW_BITS-1:0] read_row;
  logic [1:0]          read_column;
  logic [4:0]          count;

  // FIFO storage, one clock gate per entry. Entries are kept inverted: the
  // kit's flops have only an inverted output, so the inverters then sit once
  // on the shared write bus instead of at every stored bit.
  entry_t entry [4][ROWS];
  entry_t incoming_inverted;

  assign incoming_inverted = ~incoming;

  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic   entry_clk;
      entry_t stored;

      fhr_clock_gate u_gate (
        .clk         (clk),
        .enable      (msg_valid && (write_column == 2'(c)) && (write_row == ROW_BITS'(r))),
        .test_enable (test_enable),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= incoming_inverted;
      end

      assign entry[c][r] = ~stored;
    end
  end

  // each column's entry in the window
  entry_t column_entry [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [ROW_BITS-1:0] row;
      row = (2'(c) < read_column) ? next_row(read_row) : read_row;
      column_entry[c] = entry[c][row];
    end
  end

  // The fields of the eight oldest entries are also kept in registers in age
  // order, so that the window logic starts from flops. After a pop they shift
  // toward the head, and the entry arriving now lands behind the stored ones.
  // The four entries behind them refill the registers from the storage, two
  // rows past the window in each column, so that the pop count, which comes
  // late from the bank arbiters, selects among eight registers only, whatever
  // the depth.
  localparam int KEPT = 8;

  head_t position [KEPT];
  logic  stored_valid [KEPT];
  head_t column_behind [4];
  head_t source [KEPT + 4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [ROW_BITS-1:0] row;
      entry_t              stored_entry;
      row = (2'(c) < read_column) ? next_row(read_row) : read_row;
      stored_entry = entry[c][next_row(next_row(row))];
      column_behind[c] = head_fields(stored_entry.kind, stored_entry.tag[5], stored_entry.tag[3:0]);
    end
  end

  always_comb begin
    for (int s = 0; s < KEPT; s++) begin
      stored_valid[s] = (5'(s) < count);
    end
    for (int s = 0; s < KEPT + 4; s++) begin
      if (msg_valid && (count == 5'(s))) begin
        source[s] = incoming_head;
      end else if (s < KEPT) begin
        source[s] = position[s % KEPT];
      end else if (count > 5'(s)) begin
        source[s] = column_behind[read_column + 2'(s - KEPT)];
      end else begin
        source[s] = '0;
      end
    end
  end

  // Lane offers are registered: lane l offers the entry at window position
  // offer_position[l]. Within a lane, entries are written in age order, so
  // every WRITE of lane l in the window ahead of its offer is written, and all
  // of them are when the lane offers nothing.
  logic [3:0] offer_valid;
  logic [1:0] offer_position [4];
  logic [1:0] offer_bank [4];

  // written before this cycle
  logic [3:0] written_before;
  logic [3:0] offered_here [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] l;
      l = position[k].lane;
      written_before[k] = !offer_valid[l] || (2'(k) < offer_position[l]);
      for (int m = 0; m < 4; m++) begin
        offered_here[m][k] = offer_valid[m] && (offer_position[m] == 2'(k));
      end
    end
  end

  // the head entry, for the holding registers
  logic [31:0] head_data;
  logic [14:0] head_tag;
  logic [1:0]  head_kind;

  assign head_data = column_entry[read_column].data;
  assign head_tag = column_entry[read_column].tag;
  assign head_kind = position[0].kind;

  // Head messages move only into an empty holding register, or a commit
  // queue with room, so that no consumer's acknowledge reaches the FIFO
  // pointers in the same cycle.
  logic head_move;
  logic commit_queue_full;

  always_comb begin
    case (head_kind)
      MSG_DESC:   head_move = !desc_valid_head && !desc_valid_tail;
      MSG_COMMIT: head_move = !commit_queue_full;
      MSG_FREE:   head_move = !free_valid;
      default:    head_move = 1'b0;
    endcase
    head_move = head_move && enabled && stored_valid[0];
  end

  // pop in order: a WRITE once written, by now or in this cycle
  logic [3:0] written_now;
  logic [3:0] retire;
  logic [4:0] pop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      written_now[k] = written_before[k];
      for (int m = 0; m < 4; m++) begin
        written_now[k] = written_now[k] || (lane_grant[m] && offered_here[m][k]);
      end
    end
  end

  assign retire[0] = stored_valid[0] && ((position[0].kind == MSG_WRITE) ? written_now[0] : head_move);
  assign retire[1] = retire[0] && stored_valid[1] && (position[1].kind == MSG_WRITE) && written_now[1];
  assign retire[2] = retire[1] && stored_valid[2] && (position[2].kind == MSG_WRITE) && written_now[2];
  assign retire[3] = retire[2] && stored_valid[3] && (position[3].kind == MSG_WRITE) && written_now[3];

  always_comb begin
    pop[0] = !retire[0];
    pop[1] = retire[0] && !retire[1];
    pop[2] = retire[1] && !retire[2];
    pop[3] = retire[2] && !retire[3];
    pop[4] = retire[3];
  end

  // Next offer of each lane: its offer again if not granted, otherwise the
  // lane's next WRITE in age order, when it lies in the next window. The
  // search and every shift are made ahead, and the pop count picks late.
  logic [3:0] next_offer_valid;
  logic [1:0] next_offer_position [4];
  logic [1:0] next_offer_bank [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [2:0] start;
      logic       found;
      logic [2:0] found_position;
      logic [1:0] found_bank;
      start = offer_valid[l] ? {1'b0, offer_position[l]} + 3'd1 : 3'd4;
      found = 1'b0;
      found_position = '0;
      found_bank = '0;
      for (int s = 7; s >= 0; s--) begin
        if ((3'(s) >= start) && stored_valid[s] && (position[s].kind == MSG_WRITE) && (position[s].lane == 2'(l))) begin
          found = 1'b1;
          found_position = 3'(s);
          found_bank = position[s].bank;
        end
      end
      // the entry arriving now lands behind every stored one
      if (!found && msg_valid && (incoming_head.kind == MSG_WRITE) && (incoming_head.lane == 2'(l)) && (count < 5'd8)) begin
        found = 1'b1;
        found_position = count[2:0];
        found_bank = incoming_head.bank;
      end

      next_offer_valid[l] = 1'b0;
      next_offer_position[l] = '0;
      next_offer_bank[l] = found_bank;
      for (int p = 0; p <= 4; p++) begin
        if (pop[p]) begin
          if (offer_valid[l] && !lane_grant[l]) begin
            next_offer_valid[l] = 1'b1;
            next_offer_position[l] = 2'({1'b0, offer_position[l]} - 3'(p));
          end else begin
            next_offer_valid[l] = found && ({1'b0, found_position} < 4'(p + 4));
            next_offer_position[l] = 2'(found_position - 3'(p));
          end
        end
      end
      if (offer_valid[l] && !lane_grant[l]) begin
        next_offer_bank[l] = offer_bank[l];
      end
    end
  end

  assign lane_valid = offer_valid & {4{enabled}};
  assign lane_bank = offer_bank;

  // pointers, count and credits, each step made ahead
  logic [4:0]          owed;
  logic [ROW_BITS-1:0] read_row_next;
  logic [1:0]          read_column_next;
  logic [4:0]          count_next;
  logic                urgent_next;
  logic [4:0]          owed_next;

  always_comb begin
    read_row_next = read_row;
    read_column_next = read_column;
    count_next = count + 5'(msg_valid);
    urgent_next = (count + 5'(msg_valid) >= 5'(DEPTH / 2));
    owed_next = owed - 5'(owed != 5'd0);
    for (int p = 1; p <= 4; p++) begin
      if (pop[p]) begin
        read_column_next = read_column + 2'(p);
        read_row_next = ({1'b0, read_column} + 3'(p) >= 3'd4) ? next_row(read_row) : read_row;
        count_next = count + 5'(msg_valid) - 5'(p);
        urgent_next = (count + 5'(msg_valid) >= 5'(DEPTH / 2 + p));
        owed_next = owed - 5'(owed != 5'd0) + 5'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
      write_column <= '0;
      read_row <= '0;
      read_column <= '0;
      count <= '0;
      owed <= '0;
      credit <= 1'b0;
      urgent <= 1'b0;
      offer_valid <= '0;
      for (int j = 0; j < KEPT; j++) begin
        position[j] <= '0;
      end
      for (int l = 0; l < 4; l++) begin
        offer_position[l] <= '0;
        offer_bank[l] <= '0;
      end
    end else begin
      if (msg_valid) begin
        write_column <= write_column + 2'd1;
        if (write_column == 2'd3) begin
          write_row <= next_row(write_row);
        end
      end
      read_row <= read_row_next;
      read_column <= read_column_next;
      count <= count_next;
      owed <= owed_next;
      credit <= (owed != 5'd0);
      urgent <= urgent_next;
      for (int j = 0; j < KEPT; j++) begin
        for (int p = 0; p <= 4; p++) begin
          if (pop[p]) begin
            position[j] <= source[j + p];
          end
        end
      end
      offer_valid <= next_offer_valid;
      offer_position <= next_offer_position;
      offer_bank <= next_offer_bank;
    end
  end

  // lane words for the crossbar's mux stage, a cycle behind the offers
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      issue_data[l] <= column_entry[read_column + offer_position[l]].data;
      issue_row[l] <= column_entry[read_column + offer_position[l]].tag[14:4];
    end
  end

  // Holding registers. The commit slot is held inverted, because the kit's
  // flops have only an inverted output.
  logic [15:0] commit_slot_inverted;

  assign commit_slot = ~commit_slot_inverted;

  // Descriptor assembly. The first DESC carries the length, the flow and
  // pages 0 and 1, the second pages 2 to 5, the third pages 6 and 7 with the
  // continued bit and next link. Parts not sent stay 0. The store keeps a
  // descriptor as a head half (length, flow, continued, pages 0 to 3) and a
  // tail half (pages 4 to 7, next link). A short descriptor, of up to 4 pages
  // and not continued, has only its head written.
  logic [1:0]      head_part;
  logic [7:0][9:0] desc_pages;
  logic [9:0]      desc_length;
  logic [5:0]      desc_flow;
  logic            desc_continued;
  logic [7:0]      desc_next;

  assign desc_head = {7'b0, desc_continued, desc_flow, desc_length, desc_pages[3], desc_pages[2], desc_pages[1], desc_pages[0]};
  assign desc_tail = {16'b0, desc_next, desc_pages[7], desc_pages[6], desc_pages[5], desc_pages[4]};
  assign desc_short = !desc_length[9] && !desc_continued;

  // FREE register: a FREE of type 0 lists its pages 0 to free_last, and a
  // FREE of a descriptor names it in the first id
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_head <= 1'b0;
      desc_valid_tail <= 1'b0;
      desc_id <= '0;
      head_part <= '0;
      desc_pages <= '0;
      desc_length <= '0;
      desc_flow <= '0;
      desc_continued <= 1'b0;
      desc_next <= '0;
      free_valid <= 1'b0;
      free_type <= '0;
      free_last <= '0;
      free_ids <= '0;
    end else begin
      if (desc_ack_head) begin
        desc_valid_head <= 1'b0;
      end
      if (desc_ack_tail) begin
        desc_valid_tail <= 1'b0;
      end
      if (free_ack) begin
        free_valid <= 1'b0;
      end
      if (head_move) begin
        case (head_kind)
          MSG_DESC: begin
            head_part <= head_tag[14] ? 2'd0 : head_part + 2'd1;
            // the tail is written when the length passes 4 pages or the
            // descriptor is continued, both known by the last part
            if (head_tag[14]) begin
              desc_valid_head <= 1'b1;
              desc_valid_tail <= ((head_part == 2'd0) ? head_data[9] : desc_length[9]) || ((head_part == 2'd2) && head_data[20]);
            end
            case (head_part)
              2'd0: begin
                desc_id <= head_tag[11:4];
                desc_length <= head_data[9:0];
                desc_flow <= head_data[15:10];
                desc_pages[0] <= head_data[25:16];
                desc_pages[1] <= {head_tag[3:0], head_data[31:26]};
                for (int i = 2; i < 8; i++) begin
                  desc_pages[i] <= '0;
                end
                desc_continued <= 1'b0;
                desc_next <= '0;
              end
              2'd1: begin
                desc_pages[2] <= head_data[9:0];
                desc_pages[3] <= head_data[19:10];
                desc_pages[4] <= head_data[29:20];
                desc_pages[5] <= {head_tag[7:0], head_data[31:30]};
              end
              default: begin
                desc_pages[6] <= head_data[9:0];
                desc_pages[7] <= head_data[19:10];
                desc_continued <= head_data[20];
                desc_next <= head_data[28:21];
              end
            endcase
          end
          MSG_FREE: begin
            free_valid <= 1'b1;
            free_type <= head_tag[11:10];
            free_ids <= {head_data[29:0], head_tag[9:0]};
            free_last <= head_tag[13:12];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Commits wait in a queue of COMMIT_QUEUE entries behind the holding
  // register, because the wheel takes one commit every other cycle for all
  // eight ports, and a port that ends many short frames would otherwise stop
  // its link FIFO at every COMMIT. The holding register refills from the
  // queue, or straight from the head when the queue is empty.
  localparam int COMMIT_INDEX_BITS = $clog2(COMMIT_QUEUE);

  typedef struct packed {
    logic [15:0] slot;
    logic [7:0]  desc;
    logic        gap;
    logic [5:0]  flow;
  } commit_t;

  commit_t                    commit_head;
  commit_t                    commit_entries [COMMIT_QUEUE];
  logic [COMMIT_INDEX_BITS-1:0] commit_write;
  logic [COMMIT_INDEX_BITS-1:0] commit_read;
  logic [COMMIT_INDEX_BITS:0]   commit_count;
  logic                       commit_arrives;
  logic                       commit_direct;
  logic                       commit_refill;
  logic                       commit_push;

  assign commit_head.slot = head_data[31:16];
  assign commit_head.desc = head_tag[14:7];
  assign commit_head.gap = head_tag[6];
  assign commit_head.flow = head_tag[5:0];

  // A commit goes to the wheel only once no descriptor of this port waits for
  // the store, so that the release engine, which may read an appended
  // section's descriptors at once, never reads one before it is written. The
  // descriptor that waits is this section's own, its D1, or a later one's.
  logic desc_waiting;

  assign desc_waiting = desc_valid_head || desc_valid_tail;
  assign commit_arrives = head_move && (head_kind == MSG_COMMIT);
  assign commit_queue_full = (commit_count == (COMMIT_INDEX_BITS + 1)'(COMMIT_QUEUE));
  assign commit_refill = !commit_valid && (commit_count != '0) && !desc_waiting;
  assign commit_direct = commit_arrives && !commit_valid && (commit_count == '0) && !desc_waiting;
  assign commit_push = commit_arrives && !commit_direct;

  for (genvar i = 0; i < COMMIT_QUEUE; i++) begin : g_commit
    logic    entry_clk;
    logic    entry_enable;
    commit_t entry;

    assign entry_enable = commit_push && (commit_write == COMMIT_INDEX_BITS'(i));

    fhr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= commit_head;
    end

    assign commit_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_write <= '0;
      commit_read <= '0;
      commit_count <= '0;
    end else begin
      if (commit_push) begin
        commit_write <= commit_write + 1'b1;
      end
      if (commit_refill) begin
        commit_read <= commit_read + 1'b1;
      end
      commit_count <= commit_count + (COMMIT_INDEX_BITS + 1)'(commit_push) - (COMMIT_INDEX_BITS + 1)'(commit_refill);
    end
  end

  // holding register for the wheel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_desc <= '0;
      commit_gap <= 1'b0;
      commit_flow <= '0;
      commit_slot_inverted <= '1;
    end else begin
      if (commit_ack) begin
        commit_valid <= 1'b0;
      end
      if (commit_refill) begin
        commit_valid <= 1'b1;
        commit_slot_inverted <= ~commit_entries[commit_read].slot;
        commit_desc <= commit_entries[commit_read].desc;
        commit_gap <= commit_entries[commit_read].gap;
        commit_flow <= commit_entries[commit_read].flow;
      end else if (commit_direct) begin
        commit_valid <= 1'b1;
        commit_slot_inverted <= ~commit_head.slot;
        commit_desc <= commit_head.desc;
        commit_gap <= commit_head.gap;
        commit_flow <= commit_head.flow;
      end
    end
  end

  // The wheel acknowledges only a held commit.
  assert property (@(posedge clk) disable iff (!rst_n) commit_ack |-> commit_valid);

  // The partition sends only against credits, so a full FIFO never sees a push.
  assert property (@(posedge clk) disable iff (!rst_n) msg_valid |-> (count < 5'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, owed} + {1'b0, count}) <= 6'(DEPTH));

endmodule
