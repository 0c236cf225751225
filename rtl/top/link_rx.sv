// Receive side of one partition link.
// Every message lands in a FIFO of LINK_FIFO_DEPTH entries, and each entry
// popped returns one credit. WRITE words in the two head positions are offered
// to the crossbar on two lanes, one for even and one for odd banks, so they can
// be written in either order, but entries always pop in order. DESC, COMMIT and
// FREE at the head move into small holding registers for the descriptor store,
// the timing wheel and the allocator.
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

  output logic [1:0]  lane_valid,
  output logic [2:0]  lane_bank [2],
  input  logic [1:0]  lane_grant,
  output logic [31:0] issue_data [2],
  output logic [10:0] issue_row [2],

  output logic        desc_valid,
  output logic        desc_half,
  output logic [7:0]  desc_id,
  output logic [63:0] desc_data,
  input  logic        desc_ack,

  output logic        commit_valid,
  output logic [7:0]  commit_desc,
  output logic        commit_gap,
  output logic [5:0]  commit_flow,
  output logic [15:0] commit_slot,
  input  logic        commit_ack,

  output logic        free_valid,
  output logic [1:0]  free_type,
  output logic [9:0]  free_id,
  input  logic        free_ack
);

  import fhr_pkg::*;

  localparam int DEPTH = LINK_FIFO_DEPTH;

  // Entry: kind, data and a 15-bit tag. COMMIT drops its always-zero tag bit 6
  // and FREE keeps only its type and id, so that every kind fits.
  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] data;
    logic [14:0] tag;
  } entry_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] bank;
  } head_t;

  // bank of word w in page p: (w + 8 * p[0]) mod 16
  function automatic head_t head_fields(input logic [1:0] kind, input logic page_low, input logic [3:0] word_low);
    head_t h;
    h.kind = kind;
    h.bank = {word_low[3] ^ page_low, word_low[2:0]};
    return h;
  endfunction

  // grant queue use: word 0 of a page, and the taken count of a DESC index 0
  assign page_used = msg_valid && (msg_kind == MSG_WRITE) && (msg_tag[4:0] == 5'd0);
  assign desc_used = (msg_valid && (msg_kind == MSG_DESC) && (msg_tag[1:0] == 2'd0)) ? msg_tag[15:14] : 2'd0;

  // incoming entry
  entry_t incoming;

  always_comb begin
    incoming.kind = msg_kind;
    incoming.data = msg_data;
    case (msg_kind)
      MSG_COMMIT: incoming.tag = {msg_tag[15:7], msg_tag[5:0]};
      MSG_FREE:   incoming.tag = {3'b0, msg_tag[15:14], msg_tag[9:0]};
      default:    incoming.tag = msg_tag[14:0];
    endcase
  end

  // FIFO storage, one clock gate per entry
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [4:0] count;
  entry_t     entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    fhr_clock_gate u_gate (
      .clk         (clk),
      .enable      (msg_valid && (write_ptr == 4'(i))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  // head window
  logic [31:0] head_data;
  logic [14:0] head_tag;
  logic [31:0] second_data;
  logic [10:0] second_row;
  head_t      source [4];
  head_t      window [2];
  logic [1:0] window_done;
  logic [1:0] window_valid;

  assign head_data = entry[read_ptr].data;
  assign head_tag = entry[read_ptr].tag;
  assign second_data = entry[read_ptr + 4'd1].data;
  assign second_row = entry[read_ptr + 4'd1].tag[14:4];
  assign window_valid[0] = (count != 5'd0);
  assign window_valid[1] = (count > 5'd1);

  // A word pushed this cycle is not in storage yet, so it is taken from the
  // link directly when it becomes one of the next head positions.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (msg_valid && (write_ptr == read_ptr + 4'(k))) begin
        source[k] = head_fields(msg_kind, msg_tag[5], msg_tag[3:0]);
      end else begin
        source[k] = head_fields(entry[read_ptr + 4'(k)].kind, entry[read_ptr + 4'(k)].tag[5], entry[read_ptr + 4'(k)].tag[3:0]);
      end
    end
  end

  // lanes: the oldest undone WRITE of each bank parity
  logic [1:0] pending;
  logic [1:0] lane_second;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      pending[j] = window_valid[j] && (window[j].kind == MSG_WRITE) && !window_done[j];
    end
    for (int l = 0; l < 2; l++) begin
      lane_second[l] = !(pending[0] && (window[0].bank[0] == l[0]));
      lane_valid[l] = enable && ((pending[0] && (window[0].bank[0] == l[0]))
                                 || (pending[1] && (window[1].bank[0] == l[0])));
      lane_bank[l] = lane_second[l] ? window[1].bank[3:1] : window[0].bank[3:1];
    end
  end

  // words written by now
  logic [1:0] done_now;

  assign done_now[0] = window_done[0] || (lane_grant[0] && !lane_second[0]) || (lane_grant[1] && !lane_second[1]);
  assign done_now[1] = window_done[1] || (lane_grant[0] && lane_second[0]) || (lane_grant[1] && lane_second[1]);

  // Head messages move only into an empty holding register, so that no
  // consumer's acknowledge reaches the FIFO pointers in the same cycle.
  logic head_move;

  always_comb begin
    case (window[0].kind)
      MSG_DESC:   head_move = !desc_valid;
      MSG_COMMIT: head_move = !commit_valid;
      MSG_FREE:   head_move = !free_valid;
      default:    head_move = 1'b0;
    endcase
    head_move = head_move && enable && window_valid[0];
  end

  // pop in order, at most two
  logic       pop_first;
  logic       pop_second;
  logic [1:0] pop_count;

  assign pop_first = window_valid[0] && ((window[0].kind == MSG_WRITE) ? done_now[0] : head_move);
  assign pop_second = pop_first && pending[1] && done_now[1];
  assign pop_count = {1'b0, pop_first} + {1'b0, pop_second};

  // pointers, window and credits
  logic [4:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      window[0] <= '0;
      window[1] <= '0;
      window_done <= '0;
      owed <= '0;
      credit <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 4'(msg_valid);
      read_ptr <= read_ptr + 4'(pop_count);
      count <= count + 5'(msg_valid) - 5'(pop_count);
      window[0] <= source[pop_count];
      window[1] <= source[pop_count + 2'd1];
      case (pop_count)
        2'd0: window_done <= done_now;
        2'd1: window_done <= {1'b0, done_now[1]};
        default: window_done <= 2'b00;
      endcase
      owed <= owed + 5'(pop_count) - 5'(owed != 5'd0);
      credit <= (owed != 5'd0);
    end
  end

  // lane words for the crossbar's mux stage
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_second[l]) begin
        issue_data[l] <= second_data;
        issue_row[l] <= second_row;
      end else begin
        issue_data[l] <= head_data;
        issue_row[l] <= head_tag[14:4];
      end
    end
  end

  // holding registers
  logic [31:0] desc_even;
  logic [31:0] desc_odd;

  assign desc_data = {desc_odd, desc_even};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_half <= 1'b0;
      desc_id <= '0;
      desc_even <= '0;
      desc_odd <= '0;
      commit_valid <= 1'b0;
      commit_desc <= '0;
      commit_gap <= 1'b0;
      commit_flow <= '0;
      commit_slot <= '0;
      free_valid <= 1'b0;
      free_type <= '0;
      free_id <= '0;
    end else begin
      if (desc_ack) begin
        desc_valid <= 1'b0;
      end
      if (commit_ack) begin
        commit_valid <= 1'b0;
      end
      if (free_ack) begin
        free_valid <= 1'b0;
      end
      if (head_move) begin
        case (window[0].kind)
          MSG_DESC: begin
            desc_id <= head_tag[9:2];
            if (head_tag[0]) begin
              desc_odd <= head_data;
              desc_half <= head_tag[1];
              desc_valid <= 1'b1;
            end else begin
              desc_even <= head_data;
            end
          end
          MSG_COMMIT: begin
            commit_valid <= 1'b1;
            commit_slot <= head_data[31:16];
            commit_desc <= head_tag[14:7];
            commit_gap <= head_tag[6];
            commit_flow <= head_tag[5:0];
          end
          default: begin
            free_valid <= 1'b1;
            free_type <= head_tag[11:10];
            free_id <= head_tag[9:0];
          end
        endcase
      end
    end
  end

  // The partition sends only against credits, so a full FIFO never sees a push.
  assert property (@(posedge clk) disable iff (!rst_n) msg_valid |-> (count < 5'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, owed} + {1'b0, count}) <= 6'(DEPTH));

endmodule
