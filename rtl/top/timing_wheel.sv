// Timing wheel: one list of sections per release slot.
// The wheel SRAM holds each slot's head, tail, count and the gap mark of its
// head section, and a register file holds each descriptor's next link and the
// gap mark of that next section. Operations go through a two-cycle pipeline
// (read the entry, then write it back), so an append needs no forwarding. The
// slot the release engine reads next is taken out early into the open-slot
// register and its entry cleared; appends to it then update the register,
// until the release engine starts the slot and takes the register over.
module timing_wheel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        init_done,

  input  logic [7:0]  commit_valid,
  input  logic [7:0]  commit_desc [8],
  input  logic [7:0]  commit_gap,
  input  logic [5:0]  commit_flow [8],
  input  logic [15:0] commit_slot [8],
  output logic [7:0]  commit_ack,

  input  logic [15:0] next_slot,
  input  logic        next_slot_fixed,
  input  logic        next_slot_reset,
  output logic        open_valid,
  output logic        open_ready,
  output logic [7:0]  open_head,
  output logic [8:0]  open_count,
  output logic        open_head_gap,
  input  logic        slot_start,

  input  logic [7:0]  link_read_id,
  output logic [7:0]  link_next,
  output logic        link_next_gap,

  input  logic        section_valid,
  input  logic [2:0]  section_port,
  input  logic [5:0]  section_flow,
  input  logic        section_dropped,
  output logic        section_pending,

  output logic        drop_valid,
  output logic [7:0]  drop_desc,
  output logic        append_drop
);

  import fhr_pkg::*;

  // init sweep
  logic [8:0] init_index;

  assign init_done = init_index[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_index <= '0;
    end else if (!init_done) begin
      init_index <= init_index + 9'd1;
    end
  end

  // operation pipeline: stage 1 reads the entry, stage 2 writes it
  typedef struct packed {
    logic        valid;
    logic        take;
    logic [15:0] slot;
    logic [7:0]  desc;
    logic        gap;
    logic [5:0]  flow;
    logic [2:0]  port;
  } operation_t;

  operation_t read_stage;
  operation_t write_stage;
  operation_t accepted;
  logic       take_needed;
  logic [7:0] commit_winner;
  logic       commit_take;

  assign take_needed = next_slot_fixed && !open_valid
                    && !(read_stage.valid && read_stage.take)
                    && !(write_stage.valid && write_stage.take);
  // A drop at append only marks its head descriptor in the allocator's
  // reclaim set, which never refuses a mark, so the wheel goes on.
  logic dropping;

  assign commit_take = init_done && !read_stage.valid && !take_needed && (commit_valid != '0);
  assign commit_ack = {8{commit_take}} & commit_winner;

  round_robin #(
    .N (8)
  ) u_commit_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (commit_valid),
    .advance (commit_take),
    .grant   (commit_winner)
  );

  always_comb begin
    accepted = '0;
    if (init_done && !read_stage.valid) begin
      if (take_needed) begin
        accepted.valid = 1'b1;
        accepted.take = 1'b1;
        accepted.slot = next_slot;
      end else if (commit_take) begin
        accepted.valid = 1'b1;
        for (int p = 0; p < 8; p++) begin
          if (commit_winner[p]) begin
            accepted.slot = commit_slot[p];
            accepted.desc = commit_desc[p];
            accepted.gap = commit_gap[p];
            accepted.flow = commit_flow[p];
            accepted.port = 3'(p);
          end
        end
      end
    end
  end

  // The window tests and the pending-bit lookup of an append are made in the
  // read stage, for N as it is then and for N one slot on. Between the stages
  // N steps by at most one slot, which always flips its low bit, so the write
  // stage picks by that bit. N moves further in two cases. While the buffer is
  // empty it follows the slot time before release is first enabled, or is set
  // again at a later enable, and then no append is in the stages. When it lies
  // 576 or more slots behind the slot time, it moves on by a multiple of 256
  // slots, which keeps its low bits. An append that meets that move is dropped,
  // because its slot lies before the moved N. The read stage can have found it
  // in the window when a step of the time of day came while it was on its way.
  logic [15:0] read_distance;
  logic        read_in_window;
  logic        read_in_window_moved;
  logic        read_is_next;
  logic        read_is_next_moved;
  logic        read_pending;
  logic        stage_in_window;
  logic        stage_in_window_moved;
  logic        stage_is_next;
  logic        stage_is_next_moved;
  logic        stage_pending;
  logic        stage_slot_low;
  logic [7:0]  stage_slot_high;
  logic        stage_moved;
  logic        stage_moved_on;

  assign read_distance = read_stage.slot - next_slot;
  assign read_in_window = (read_distance <= 16'd255);
  assign read_in_window_moved = (read_distance != 16'd0) && (read_distance <= 16'd256);
  assign read_is_next = (read_distance == 16'd0);
  assign read_is_next_moved = (read_distance == 16'd1);
  assign stage_moved = (next_slot[0] != stage_slot_low);
  assign stage_moved_on = !stage_moved && (next_slot[15:8] != stage_slot_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_in_window <= 1'b0;
      stage_in_window_moved <= 1'b0;
      stage_is_next <= 1'b0;
      stage_is_next_moved <= 1'b0;
      stage_pending <= 1'b0;
      stage_slot_low <= 1'b0;
      stage_slot_high <= '0;
    end else begin
      stage_in_window <= read_in_window;
      stage_in_window_moved <= read_in_window_moved;
      stage_is_next <= read_is_next;
      stage_is_next_moved <= read_is_next_moved;
      stage_pending <= read_pending;
      stage_slot_low <= next_slot[0];
      stage_slot_high <= next_slot[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      write_stage <= '0;
    end else begin
      read_stage <= accepted;
      write_stage <= read_stage;
      // a take of the old slot is void once N is set again
      if (next_slot_reset && accepted.take) begin
        read_stage.valid <= 1'b0;
      end
      if (next_slot_reset && read_stage.take) begin
        write_stage.valid <= 1'b0;
      end
    end
  end

  // pending gap bits, one pair per port and flow
  localparam int PENDING_BITS = $clog2(PORTS * CONTEXTS);

  logic [PORTS*CONTEXTS-1:0] append_pending;
  logic [PORTS*CONTEXTS-1:0] release_pending;
  logic [PENDING_BITS-1:0]   append_flow;
  logic                      append_flow_known;
  logic                      section_flow_known;

  logic [PENDING_BITS-1:0]   read_flow;
  logic                      read_flow_known;

  assign read_flow = PENDING_BITS'(int'(read_stage.port) * CONTEXTS + int'(read_stage.flow));
  assign read_flow_known = (int'(read_stage.flow) < CONTEXTS);
  assign read_pending = read_flow_known && append_pending[read_flow];
  assign append_flow = PENDING_BITS'(int'(write_stage.port) * CONTEXTS + int'(write_stage.flow));
  assign append_flow_known = (int'(write_stage.flow) < CONTEXTS);
  assign section_flow_known = (int'(section_flow) < CONTEXTS);

  // The release engine's lookup and update select by port and flow without
  // forming an index sum, because its flow can come straight from a
  // descriptor read.
  localparam int FLOW_SELECT_BITS = $clog2(CONTEXTS);

  logic [CONTEXTS-1:0] port_release_pending [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port_pending
    assign port_release_pending[p] = release_pending[p * CONTEXTS +: CONTEXTS];
  end

  assign section_pending = section_flow_known && port_release_pending[section_port][FLOW_SELECT_BITS'(section_flow)];

  // wheel SRAM
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  // entry bits 31:26 are spare and always written zero
  logic [31:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  fhr_sram_256x32 u_wheel (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // append decision in stage 2
  logic        in_window;
  logic        to_open;
  logic        gap_mark;
  logic [7:0]  old_head;
  logic [7:0]  old_tail;
  logic [8:0]  old_count;
  logic        old_head_gap;
  logic [7:0]  new_head;
  logic [8:0]  new_count;
  logic        new_head_gap;
  logic        appending;
  logic [7:0]  open_tail;

  assign in_window = !stage_moved_on && (stage_moved ? stage_in_window_moved : stage_in_window);
  assign to_open = open_valid && (stage_moved ? stage_is_next_moved : stage_is_next);
  assign gap_mark = write_stage.gap || stage_pending;
  assign appending = write_stage.valid && !write_stage.take && in_window;
  assign dropping = write_stage.valid && !write_stage.take && !in_window;

  always_comb begin
    if (to_open) begin
      old_head = open_head;
      old_tail = open_tail;
      old_count = open_count;
      old_head_gap = open_head_gap;
    end else begin
      old_head = ram_rdata[7:0];
      old_tail = ram_rdata[15:8];
      old_count = ram_rdata[24:16];
      old_head_gap = ram_rdata[25];
    end
    if (old_count == 9'd0) begin
      new_head = write_stage.desc;
      new_head_gap = gap_mark;
    end else begin
      new_head = old_head;
      new_head_gap = old_head_gap;
    end
    new_count = old_count + 9'd1;
  end

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = read_stage.slot[7:0];
    ram_wdata = '0;
    if (!init_done) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = init_index[7:0];
    end else if (write_stage.valid) begin
      ram_addr = write_stage.slot[7:0];
      if (write_stage.take) begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
      end else if (appending && !to_open) begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_wdata = {6'b0, new_head_gap, new_count, write_stage.desc, new_head};
      end
    end else if (read_stage.valid) begin
      ram_ce = 1'b1;
    end
  end

  // open slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_head <= '0;
      open_tail <= '0;
      open_count <= '0;
      open_head_gap <= 1'b0;
    end else begin
      if (write_stage.valid && write_stage.take) begin
        open_valid <= 1'b1;
        open_head <= ram_rdata[7:0];
        open_tail <= ram_rdata[15:8];
        open_count <= ram_rdata[24:16];
        open_head_gap <= ram_rdata[25];
      end else if (appending && to_open) begin
        open_head <= new_head;
        open_tail <= write_stage.desc;
        open_count <= new_count;
        open_head_gap <= new_head_gap;
      end
      if (slot_start || next_slot_reset) begin
        open_valid <= 1'b0;
      end
    end
  end

  // The release engine may start the open slot only when no append can still
  // change it in the same cycle.
  assign open_ready = open_valid && !(write_stage.valid && !write_stage.take);

  // drops, pending bits and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_desc <= '0;
      append_drop <= 1'b0;
      append_pending <= '0;
      release_pending <= '0;
    end else begin
      append_drop <= dropping;
      drop_valid <= dropping;
      if (dropping) begin
        drop_desc <= write_stage.desc;
      end
      if (write_stage.valid && !write_stage.take && append_flow_known) begin
        append_pending[append_flow] <= dropping;
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int f = 0; f < CONTEXTS; f++) begin
          if (section_valid && (section_port == 3'(p)) && (section_flow == 6'(f))) begin
            release_pending[p * CONTEXTS + f] <= section_dropped;
          end
        end
      end
    end
  end

  // link register file, one clock gate per entry
  logic       link_write;
  logic [7:0] link_write_id;
  logic [8:0] link_entry [256];

  assign link_write = appending && (old_count != 9'd0);
  assign link_write_id = old_tail;

  for (genvar i = 0; i < 256; i++) begin : g_link
    logic       link_clk;
    logic [8:0] stored;

    fhr_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_write && (link_write_id == 8'(i))),
      .test_enable (test_enable),
      .gclk        (link_clk)
    );

    always_ff @(posedge link_clk) begin
      stored <= {gap_mark, write_stage.desc};
    end

    assign link_entry[i] = stored;
  end

  assign link_next = link_entry[link_read_id][7:0];
  assign link_next_gap = link_entry[link_read_id][8];

  // An append meets N at most one slot on from the N that its read stage
  // tested, and before N is fixed it meets the same N, unless N moved on by a
  // multiple of 256 slots and the append is dropped, outside the window of the
  // moved N.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (write_stage.valid && !write_stage.take)
                   |-> (next_slot_fixed ? (16'(next_slot - $past(next_slot)) <= 16'd1) : (next_slot == $past(next_slot)))
                       || ((next_slot[7:0] == $past(next_slot[7:0]))
                           && (16'(next_slot - $past(next_slot)) >= 16'd256) && (16'(next_slot - $past(next_slot)) <= 16'd32767)
                           && !in_window && (16'(write_stage.slot - next_slot) > 16'd255)));

endmodule
