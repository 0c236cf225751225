// Section end sequencer.
// Jobs from reassembly are queued and worked on in order. A D0 job writes the first
// descriptor of a long section. An end job checks the FCS residue, length,
// type and deadline, looks up the flow, and then either writes the last
// descriptor and commits the section or frees every page and descriptor that
// the section holds.
module section_end (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [7:0]                    hold,
  input  logic [15:0]                   budget,

  input  logic                          job_valid,
  input  fhr_pkg::section_job_t         job,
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
  output logic                          count_seq_gap
);

  import fhr_pkg::*;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECIDE,
    S_GET_DESC,
    S_DESC,
    S_COMMIT,
    S_FREE
  } state_t;

  // Two-entry job queue, worked on in place at its head, so that reassembly
  // can hand over the next job while this one still sends its messages.
  section_job_t queue [2];
  section_job_t head;
  logic         queue_write;
  logic         queue_read;
  logic [1:0]   queue_count;
  logic         head_valid;
  logic         job_done;
  logic         job_accept;

  assign job_ready = (queue_count != 2'd2);
  assign job_accept = job_valid && job_ready;
  assign head_valid = (queue_count != 2'd0);
  assign head = queue[queue_read];

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic         entry_clk;
    logic         entry_enable;
    section_job_t entry;

    assign entry_enable = !rst_n || (job_accept && queue_write == 1'(i));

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
        entry <= job;
      end
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (job_accept) begin
        queue_write <= !queue_write;
      end
      if (job_done) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(job_accept) - 2'(job_done);
    end
  end

  state_t                state;
  logic [1:0]            step;
  logic [3:0]            free_item;
  logic [7:0]            last_desc;
  logic                  gap;
  logic [FLOW_BITS-1:0]  flow_index;
  logic [31:0]           crc_check;
  logic                  length_bad;
  logic [15:0]           release_slot;
  logic [15:0]           deadline;
  logic                  lookup_hit;
  logic [FLOW_BITS-1:0]  lookup_index;
  logic [7:0]            lookup_expected;
  logic                  lookup_free;
  logic [FLOW_BITS-1:0]  lookup_free_index;

  // checks
  logic [31:0] crc_final;
  logic        fcs_ok;
  logic [11:0] total_bytes;
  logic [10:0] length_minus_one;
  logic [1:0]  taken;
  logic [15:0] slack;
  logic        late;

  always_comb begin
    case (head.residue_bytes)
      2'd1: crc_final = crc32_bytes(head.crc, {head.residue, 8'h00}, 1);
      2'd2: crc_final = crc32_bytes(head.crc, {head.residue, 8'h00}, 2);
      2'd3: crc_final = crc32_bytes(head.crc, {head.residue, 8'h00}, 3);
      default: crc_final = head.crc;
    endcase
  end

  assign fcs_ok = (crc_check == CRC32_RESIDUE);
  assign total_bytes = {head.words, head.residue_bytes};
  // bytes held by the last descriptor, minus one: D1 holds all past 1,024
  assign length_minus_one = head.desc0_written ? 11'(total_bytes - 12'd1029) : 11'(total_bytes - 12'd5);

  // descriptors taken from the queue, counted by the top at index 0
  always_comb begin
    taken = 2'd0;
    if (step == 2'd0 && head.d0_job) begin
      taken = 2'd2;
    end else if (step == 2'd0 && !head.desc0_written) begin
      taken = 2'd1;
    end
  end
  assign slack = release_slot - deadline;
  assign late = (slack != 16'd0) && !slack[15];
  assign lookup_pc_id = head.pc_id;

  // free list of a dropped section: D0, D1, then the pages it holds
  logic       free_item_valid;
  logic [3:0] free_first;
  logic [3:0] free_after;
  logic       free_more;

  assign free_first = head.desc0_written ? 4'd0 : 4'd2;
  assign free_after = free_item + 4'd1;
  assign free_more = (free_after < 4'd2) || (free_after < (head.page_slots + 4'd2));
  assign free_item_valid = (free_item < 4'd2) ? head.desc0_written : (free_item < (head.page_slots + 4'd2));

  // descriptor being written
  logic [127:0] descriptor;
  logic [7:0]   descriptor_id;

  always_comb begin
    descriptor = '0;
    if (head.d0_job) begin
      descriptor[79:0] = head.pages;
      descriptor[90:80] = 11'd1023;
      descriptor[91] = 1'b1;
      descriptor[99:92] = head.desc1;
      descriptor_id = head.desc0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < head.page_slots) begin
          descriptor[10 * i +: 10] = head.pages[i];
        end
      end
      descriptor[90:80] = length_minus_one;
      descriptor[105:100] = flow_index;
      descriptor_id = last_desc;
    end
  end

  // messages
  always_comb begin
    msg_valid = 1'b0;
    msg_kind = MSG_DESC;
    msg_tag = {taken, 4'b0, descriptor_id, step};
    msg_data = descriptor[32 * step +: 32];
    case (state)
      S_DESC: begin
        msg_valid = 1'b1;
      end
      S_COMMIT: begin
        msg_valid = 1'b1;
        msg_kind = MSG_COMMIT;
        msg_tag = {head.desc0_written ? head.desc0 : last_desc, gap, 1'b0, flow_index};
        msg_data = {release_slot, 16'h0};
      end
      S_FREE: begin
        msg_valid = free_item_valid;
        msg_kind = MSG_FREE;
        if (free_item == 4'd0) begin
          msg_tag = {FREE_DESC_WRITTEN, 4'b0, 2'b0, head.desc0};
        end else if (free_item == 4'd1) begin
          msg_tag = {FREE_DESC, 4'b0, 2'b0, head.desc1};
        end else begin
          msg_tag = {FREE_PAGE, 4'b0, head.pages[3'(free_item - 4'd2)]};
        end
        msg_data = '0;
      end
      default: begin
      end
    endcase
  end

  assign desc_take_one = (state == S_GET_DESC) && (desc_count != 3'd0) && !desc_take_two;

  // decision
  logic decide_drop;

  always_comb begin
    decide_drop = 1'b1;
    count_long_drop = 1'b0;
    count_fcs_err = 1'b0;
    count_type_drop = 1'b0;
    count_late_drop = 1'b0;
    count_flow_full = 1'b0;
    flow_update_valid = 1'b0;
    flow_update_index = lookup_hit ? lookup_index : lookup_free_index;
    flow_update_pc_id = head.pc_id;
    flow_update_expected = head.seq_id + 8'd1;
    if (state == S_DECIDE) begin
      if (length_bad) begin
        count_long_drop = 1'b1;
      end else if (head.type_bad) begin
        count_type_drop = 1'b1;
      end else if (!fcs_ok) begin
        count_fcs_err = 1'b1;
      end else if (late) begin
        count_late_drop = 1'b1;
      end else if (!lookup_hit && !lookup_free) begin
        count_flow_full = 1'b1;
      end else begin
        decide_drop = 1'b0;
        flow_update_valid = 1'b1;
      end
    end
  end

  assign count_frames_ok = (state == S_COMMIT) && msg_ready;
  assign count_seq_gap = count_frames_ok && gap;
  assign job_done = ((state == S_COMMIT) && msg_ready)
                  || ((state == S_DESC) && msg_ready && step == 2'd3 && head.d0_job)
                  || ((state == S_FREE) && (!free_item_valid || msg_ready) && !free_more);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step <= '0;
      free_item <= '0;
      last_desc <= '0;
      gap <= 1'b0;
      flow_index <= '0;
      crc_check <= '0;
      length_bad <= 1'b0;
      release_slot <= '0;
      deadline <= '0;
      lookup_hit <= 1'b0;
      lookup_index <= '0;
      lookup_expected <= '0;
      lookup_free <= 1'b0;
      lookup_free_index <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          step <= '0;
          free_item <= free_first;
          if (head_valid && head.d0_job) begin
            state <= S_DESC;
          end else if (head_valid && head.reason != END_FRAME) begin
            state <= S_FREE;
          end else if (head_valid) begin
            state <= S_DECIDE;
          end
          // Checks of an end job, taken while it starts. The CRC is compared
          // with the residue in the next cycle, because the last bytes' CRC
          // and the compare do not fit one cycle together.
          crc_check <= crc_final;
          length_bad <= head.too_long || (total_bytes > 12'(MAX_SECTION + 4)) || (total_bytes < 12'(MIN_SECTION + 4));
          release_slot <= head.end_slot + {8'h0, hold};
          deadline <= head.first_slot + budget;
          lookup_hit <= flow_hit;
          lookup_index <= flow_hit_index;
          lookup_expected <= flow_hit_expected;
          lookup_free <= flow_free_available;
          lookup_free_index <= flow_free_index;
        end
        S_DECIDE: begin
          gap <= lookup_hit && (head.seq_id != lookup_expected);
          flow_index <= lookup_hit ? lookup_index : lookup_free_index;
          last_desc <= head.desc1;
          if (decide_drop) begin
            state <= S_FREE;
          end else if (head.desc0_written) begin
            state <= S_DESC;
          end else begin
            state <= S_GET_DESC;
          end
        end
        S_GET_DESC: begin
          if (desc_take_one) begin
            last_desc <= desc_id0;
            state <= S_DESC;
          end
        end
        S_DESC: begin
          if (msg_ready) begin
            step <= step + 2'd1;
            if (step == 2'd3) begin
              state <= head.d0_job ? S_IDLE : S_COMMIT;
            end
          end
        end
        S_COMMIT: begin
          if (msg_ready) begin
            state <= S_IDLE;
          end
        end
        S_FREE: begin
          if (!free_item_valid || msg_ready) begin
            free_item <= free_after;
            if (!free_more) begin
              state <= S_IDLE;
            end
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
