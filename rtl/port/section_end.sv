// Section end sequencer.
// Jobs from reassembly are checked and decided as they enter (FCS residue,
// length, type, deadline and the flow lookup), and then wait in a queue of
// JOB_QUEUE compact entries until the link takes their messages. The sender
// moves from one job to the next with no free cycle. A committed section
// writes its last descriptor in 1 to 3 DESCs and sends a COMMIT. A dropped
// section with no written descriptor frees its pages in FREEs of up to four
// pages; one whose D0 is written writes D1 and sends one FREE of D0, which the
// top reclaims with D1. A D0 job writes the first descriptor of a long section
// in 3 DESCs.
module section_end (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [7:0]                    hold,
  input  logic [15:0]                   budget,
  input  logic                          high_water,

  input  logic                          job_valid,
  input  fhr_pkg::section_job_t         job,
  input  logic                          job_buffer_drop,
  output logic                          job_ready,

  input  logic [2:0]                    desc_count,
  input  logic [7:0]                    desc_id0,
  input  logic                          desc_take_two,
  output logic                          desc_take_one,

  output logic [15:0]                   lookup_pc_id,
  input  logic                          flow_hit,
  input  logic [fhr_pkg::FLOW_BITS-1:0] flow_hit_index,
  input  logic [7:0]                    flow_hit_expected,
  input  logic                          flow_free_available,
  input  logic [fhr_pkg::FLOW_BITS-1:0] flow_free_index,
  output logic                          flow_update_valid,
  output logic [fhr_pkg::FLOW_BITS-1:0] flow_update_index,
  output logic [15:0]                   flow_update_pc_id,
  output logic [7:0]                    flow_update_expected,

  output logic                          msg_valid,
  output logic [1:0]                    msg_kind,
  output logic [15:0]                   msg_tag,
  output logic [31:0]                   msg_data,
  input  logic                          msg_ready,

  output logic                          count_frames_ok,
  output logic                          count_fcs_err,
  output logic                          count_type_drop,
  output logic                          count_long_drop,
  output logic                          count_late_drop,
  output logic                          count_flow_full,
  output logic                          count_seq_gap,
  output logic                          count_buffer_drop,
  output logic                          count_grant_drop
);

  import fhr_pkg::*;

  localparam int INDEX_BITS = $clog2(JOB_QUEUE);

  // sender states
  typedef enum logic [2:0] {
    S_IDLE         = 3'd0,
    S_GET_DESC     = 3'd2,
    S_DESC         = 3'd3,
    S_COMMIT       = 3'd4,
    S_FREE_PAGES   = 3'd5,
    S_FREE_WRITTEN = 3'd6
  } state_t;

  typedef struct packed {
    logic            d0_job;
    logic [7:0][9:0] pages;
    logic [3:0]      page_slots;
    logic [7:0]      desc0;
    logic [7:0]      desc1;
    logic            desc0_written;
    logic [10:0]     length_minus_one;
    logic [15:0]     release_slot;
  } entry_t;

  typedef struct packed {
    logic                 drop;
    logic                 gap;
    logic [FLOW_BITS-1:0] flow;
  } decision_t;

  function automatic logic [INDEX_BITS-1:0] index_after(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(JOB_QUEUE - 1)) ? '0 : index + 1'b1;
  endfunction

  // queue pointers and count
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   queue_count;
  logic                  head_valid;
  logic                  job_accept;
  logic                  job_done;
  logic                  decide_valid;
  logic [INDEX_BITS-1:0] decide_index;

  // A job is decided in the cycle after it enters, and the next one may enter
  // only after that, so that its flow lookup sees the flow-table update.
  assign job_ready = (queue_count != (INDEX_BITS + 1)'(JOB_QUEUE)) && !decide_valid;
  assign job_accept = job_valid && job_ready;
  assign head_valid = (queue_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (job_accept) begin
        write_index <= index_after(write_index);
      end
      if (job_done) begin
        read_index <= index_after(read_index);
      end
      queue_count <= queue_count + (INDEX_BITS + 1)'(job_accept) - (INDEX_BITS + 1)'(job_done);
    end
  end

  // entry made from the arriving job
  entry_t      arriving;
  logic [11:0] total_bytes;
  logic [31:0] crc_final;
  logic [15:0] deadline;

  assign total_bytes = {job.words, job.residue_bytes};
  assign deadline = job.first_slot + budget;
  assign lookup_pc_id = job.pc_id;

  always_comb begin
    case (job.residue_bytes)
      2'd1: crc_final = crc32_bytes(job.crc, {job.residue, 8'h00}, 1);
      2'd2: crc_final = crc32_bytes(job.crc, {job.residue, 8'h00}, 2);
      2'd3: crc_final = crc32_bytes(job.crc, {job.residue, 8'h00}, 3);
      default: crc_final = job.crc;
    endcase
  end

  always_comb begin
    arriving.d0_job = job.d0_job;
    arriving.pages = job.pages;
    arriving.page_slots = job.page_slots;
    arriving.desc0 = job.desc0;
    arriving.desc1 = job.desc1;
    arriving.desc0_written = job.desc0_written;
    // bytes held by the last descriptor, minus one: D1 holds all past 1,024
    arriving.length_minus_one = job.desc0_written ? 11'(total_bytes - 12'd1029) : 11'(total_bytes - 12'd5);
    arriving.release_slot = job.end_slot + {8'h0, hold};
  end

  // Checks and flow lookup of the arriving job, decided in the next cycle.
  // The CRC of the last bytes and its compare with the residue do not fit one
  // cycle together, nor the two slot sums and the late compare.
  logic                 decide_d0;
  logic                 decide_end_frame;
  logic                 decide_buffer_drop;
  logic                 decide_length_bad;
  logic                 decide_type_bad;
  logic [15:0]          decide_pc_id;
  logic [7:0]           decide_seq_id;
  logic [31:0]          crc_check;
  logic [15:0]          slack;
  logic                 lookup_hit;
  logic [FLOW_BITS-1:0] lookup_index;
  logic [7:0]           lookup_expected;
  logic                 lookup_free;
  logic [FLOW_BITS-1:0] lookup_free_index;

  // These registers load in every cycle, and only a cycle that follows an
  // accepted job reads them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_index <= '0;
      decide_d0 <= 1'b0;
      decide_end_frame <= 1'b0;
      decide_buffer_drop <= 1'b0;
      decide_length_bad <= 1'b0;
      decide_type_bad <= 1'b0;
      decide_pc_id <= '0;
      decide_seq_id <= '0;
      crc_check <= '0;
      slack <= '0;
      lookup_hit <= 1'b0;
      lookup_index <= '0;
      lookup_expected <= '0;
      lookup_free <= 1'b0;
      lookup_free_index <= '0;
    end else begin
      decide_valid <= job_accept;
      decide_index <= write_index;
      decide_d0 <= job.d0_job;
      decide_end_frame <= (job.reason == END_FRAME);
      decide_buffer_drop <= job_buffer_drop;
      decide_length_bad <= job.too_long || (total_bytes > 12'(MAX_SECTION + 4)) || (total_bytes < 12'(MIN_SECTION + 4));
      decide_type_bad <= job.type_bad;
      decide_pc_id <= job.pc_id;
      decide_seq_id <= job.seq_id;
      crc_check <= crc_final;
      slack <= arriving.release_slot - deadline;
      lookup_hit <= flow_hit;
      lookup_index <= flow_hit_index;
      lookup_expected <= flow_hit_expected;
      lookup_free <= flow_free_available;
      lookup_free_index <= flow_free_index;
    end
  end

  // decision
  logic      fcs_ok;
  logic      late;
  decision_t decided;

  assign fcs_ok = (crc_check == CRC32_RESIDUE);
  assign late = (slack != 16'd0) && !slack[15];

  always_comb begin
    decided.drop = 1'b1;
    decided.gap = lookup_hit && (decide_seq_id != lookup_expected);
    decided.flow = lookup_hit ? lookup_index : lookup_free_index;
    count_long_drop = 1'b0;
    count_fcs_err = 1'b0;
    count_type_drop = 1'b0;
    count_late_drop = 1'b0;
    count_flow_full = 1'b0;
    count_buffer_drop = 1'b0;
    flow_update_valid = 1'b0;
    flow_update_index = decided.flow;
    flow_update_pc_id = decide_pc_id;
    flow_update_expected = decide_seq_id + 8'd1;
    if (decide_d0) begin
      decided.drop = 1'b0;
    end else if (decide_valid && decide_buffer_drop) begin
      // given up in reassembly for want of pages or descriptors, however it ended
      count_buffer_drop = 1'b1;
    end else if (decide_valid && decide_end_frame) begin
      if (decide_length_bad) begin
        count_long_drop = 1'b1;
      end else if (decide_type_bad) begin
        count_type_drop = 1'b1;
      end else if (!fcs_ok) begin
        count_fcs_err = 1'b1;
      end else if (late) begin
        count_late_drop = 1'b1;
      end else if (!lookup_hit && !lookup_free) begin
        count_flow_full = 1'b1;
      end else begin
        decided.drop = 1'b0;
        flow_update_valid = 1'b1;
      end
    end
  end

  // queue entries, with the decision written a cycle after the rest
  entry_t    queue [JOB_QUEUE];
  decision_t decisions [JOB_QUEUE];

  for (genvar i = 0; i < JOB_QUEUE; i++) begin : g_queue
    logic      entry_clk;
    logic      entry_enable;
    entry_t    entry;
    decision_t decision;

    assign entry_enable = !rst_n || (job_accept && write_index == INDEX_BITS'(i));

    fhr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= arriving;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        decision <= '0;
      end else if (decide_valid && decide_index == INDEX_BITS'(i)) begin
        decision <= decided;
      end
    end

    assign queue[i] = entry;
    assign decisions[i] = decision;
  end

  entry_t    head;
  decision_t head_decision;
  state_t    state;

  assign head = queue[read_index];
  assign head_decision = decisions[read_index];

  // first state of a decided job: a drop with a written D0 writes D1 first
  function automatic state_t first_state(input decision_t decision, input logic d0_job, input logic desc0_written);
    if (d0_job || desc0_written) begin
      return S_DESC;
    end else if (decision.drop) begin
      return S_FREE_PAGES;
    end
    return S_GET_DESC;
  endfunction

  // The job after the head starts as the head finishes, unless it is being
  // decided in that cycle.
  logic [INDEX_BITS-1:0] following_index;
  logic                  following_ready;
  state_t                following_state;
  logic                  head_ready;
  state_t                head_state;

  assign following_index = index_after(read_index);
  assign following_ready = (queue_count > (INDEX_BITS + 1)'(1)) && !(decide_valid && decide_index == following_index);
  assign following_state = first_state(decisions[following_index], queue[following_index].d0_job, queue[following_index].desc0_written);
  assign head_ready = head_valid && !(decide_valid && decide_index == read_index);
  assign head_state = first_state(decisions[read_index], head.d0_job, head.desc0_written);

  // sender, working on the head entry
  logic [1:0] step;
  logic [1:0] last_step;
  logic       last_part;
  logic       free_group;
  logic [7:0] last_desc;
  logic       desc_granted;
  logic [1:0] taken;

  assign desc_granted = (desc_count != 3'd0);

  // A committed section that waits for its descriptor while the receive FIFO
  // is at its mark is dropped, so that the job queue drains and reassembly
  // never holds the port bus for want of room in it.
  logic grant_drop;

  assign grant_drop = (state == S_GET_DESC) && !desc_granted && high_water;
  assign count_grant_drop = grant_drop;

  // Its flow has seen its SEQ_ID already, so the flow's next commit carries
  // the gap mark from a pending bit. The mark of the head is registered: a
  // COMMIT always follows at least one DESC cycle of the same head.
  logic [CONTEXTS-1:0] gap_pending;
  logic                head_gap_next;
  logic                head_gap;

  always_comb begin
    head_gap_next = head_decision.gap;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (gap_pending[i] && head_decision.flow == FLOW_BITS'(i)) begin
        head_gap_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_pending <= '0;
      head_gap <= 1'b0;
    end else begin
      head_gap <= head_gap_next;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (head_decision.flow == FLOW_BITS'(i)) begin
          if (grant_drop) begin
            gap_pending[i] <= 1'b1;
          end else if (count_frames_ok) begin
            gap_pending[i] <= 1'b0;
          end
        end
      end
    end
  end

  // DESCs of a descriptor: one for up to 2 pages, two for 3 to 6, three for
  // 7 or 8 and for D0, which also carries its next link
  always_comb begin
    if (head.d0_job || (head.page_slots > 4'd6)) begin
      last_step = 2'd2;
    end else if (head.page_slots > 4'd2) begin
      last_step = 2'd1;
    end else begin
      last_step = 2'd0;
    end
  end

  assign last_part = (step == last_step);

  // descriptors taken from the grant queue, counted by the top at the first DESC
  always_comb begin
    taken = 2'd0;
    if (state == S_GET_DESC) begin
      taken = 2'd1;
    end else if (step == 2'd0 && head.d0_job) begin
      taken = 2'd2;
    end
  end

  // pages of a dropped section with no written descriptor, four a FREE
  logic       free_valid_now;
  logic       free_more;
  logic [3:0] free_first;
  logic [3:0] free_left;
  logic [1:0] free_count;

  assign free_first = {free_group, 2'b00};
  assign free_valid_now = (head.page_slots > free_first);
  assign free_more = !free_group && (head.page_slots > 4'd4);
  assign free_left = head.page_slots - free_first;
  assign free_count = (free_left > 4'd4) ? 2'd3 : 2'(free_left - 4'd1);

  // descriptor image: length and flow first, then the pages, then the next
  // link, so that short sections take few DESCs
  logic [127:0]    image;
  logic [7:0][9:0] image_pages;
  logic [7:0]      descriptor_id;

  always_comb begin
    image_pages = '0;
    for (int i = 0; i < 8; i++) begin
      if (head.d0_job || (4'(i) < head.page_slots)) begin
        image_pages[i] = head.pages[i];
      end
    end
    image = '0;
    image[25:16] = image_pages[0];
    image[35:26] = image_pages[1];
    image[45:36] = image_pages[2];
    image[55:46] = image_pages[3];
    image[65:56] = image_pages[4];
    image[75:66] = image_pages[5];
    image[91:82] = image_pages[6];
    image[101:92] = image_pages[7];
    if (head.d0_job) begin
      image[9:0] = 10'd1023;
      image[102] = 1'b1;
      image[110:103] = head.desc1;
      descriptor_id = head.desc0;
    end else begin
      if (head_decision.drop) begin
        // a D1 written only to be reclaimed lists the pages it holds
        image[9:0] = 10'({head.page_slots, 7'b0} - 11'd1);
      end else begin
        image[9:0] = head.length_minus_one[9:0];
        image[15:10] = head_decision.flow;
      end
      if (head.desc0_written) begin
        descriptor_id = head.desc1;
      end else if (state == S_GET_DESC) begin
        descriptor_id = desc_id0;
      end else begin
        descriptor_id = last_desc;
      end
    end
  end

  // messages
  always_comb begin
    msg_valid = 1'b0;
    msg_kind = MSG_DESC;
    case (step)
      2'd0: begin
        msg_tag = {1'b0, last_part, taken, descriptor_id, image[35:32]};
        msg_data = image[31:0];
      end
      2'd1: begin
        msg_tag = {1'b0, last_part, image[81:68]};
        msg_data = image[67:36];
      end
      default: begin
        msg_tag = {1'b0, last_part, image[127:114]};
        msg_data = image[113:82];
      end
    endcase
    case (state)
      S_GET_DESC: begin
        msg_valid = desc_granted;
      end
      S_DESC: begin
        msg_valid = 1'b1;
      end
      S_COMMIT: begin
        msg_valid = 1'b1;
        msg_kind = MSG_COMMIT;
        msg_tag = {head.desc0_written ? head.desc0 : last_desc, head_gap, 1'b0, head_decision.flow};
        msg_data = {head.release_slot, 16'h0};
      end
      S_FREE_PAGES: begin
        msg_valid = free_valid_now;
        msg_kind = MSG_FREE;
        msg_tag = {FREE_PAGE, free_count, 2'b0, head.pages[free_first[2:0]]};
        msg_data = {2'b0, head.pages[free_first[2:0] + 3'd3], head.pages[free_first[2:0] + 3'd2], head.pages[free_first[2:0] + 3'd1]};
        // fields past the count are 0
        if (free_count < 2'd3) begin
          msg_data[29:20] = '0;
        end
        if (free_count < 2'd2) begin
          msg_data[19:10] = '0;
        end
        if (free_count < 2'd1) begin
          msg_data[9:0] = '0;
        end
      end
      S_FREE_WRITTEN: begin
        msg_valid = 1'b1;
        msg_kind = MSG_FREE;
        msg_tag = {FREE_DESC_WRITTEN, 4'b0, 2'b0, head.desc0};
        msg_data = '0;
      end
      default: begin
      end
    endcase
  end

  // A DESC goes out only when no section word does, and reassembly takes two
  // descriptors only with a word, so the two takes never meet.
  assign desc_take_one = (state == S_GET_DESC) && desc_granted && msg_ready;

  assert property (@(posedge clk) disable iff (!rst_n) !(desc_take_one && desc_take_two));

  // A dropped section whose D0 is written holds at least the ninth page in D1.
  assert property (@(posedge clk) disable iff (!rst_n) (state == S_DESC && !head.d0_job && head.desc0_written) |-> (head.page_slots != 4'd0));

  assign count_frames_ok = (state == S_COMMIT) && msg_ready;
  assign count_seq_gap = count_frames_ok && head_gap;
  assign job_done = ((state == S_COMMIT) && msg_ready)
                  || ((state == S_FREE_WRITTEN) && msg_ready)
                  || ((state == S_DESC) && msg_ready && last_part && head.d0_job)
                  || ((state == S_FREE_PAGES) && (!free_valid_now || msg_ready) && !free_more);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step <= '0;
      free_group <= 1'b0;
      last_desc <= '0;
    end else if (job_done) begin
      state <= following_ready ? following_state : S_IDLE;
      step <= '0;
      free_group <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (head_ready) begin
            state <= head_state;
            step <= '0;
            free_group <= 1'b0;
          end
        end
        S_GET_DESC: begin
          if (desc_granted && msg_ready) begin
            last_desc <= desc_id0;
            if (last_part) begin
              state <= S_COMMIT;
            end else begin
              step <= 2'd1;
              state <= S_DESC;
            end
          end else if (grant_drop) begin
            state <= S_FREE_PAGES;
          end
        end
        S_DESC: begin
          if (msg_ready) begin
            step <= step + 2'd1;
            if (last_part) begin
              step <= '0;
              state <= head_decision.drop ? S_FREE_WRITTEN : S_COMMIT;
            end
          end
        end
        S_FREE_PAGES: begin
          if (!free_valid_now || msg_ready) begin
            free_group <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
