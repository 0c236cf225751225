// Probe monitor of the link path from the receive FIFO to the top's free and commit ports (RTL only)
`timescale 1ns/1ps

// One port's measurements. The inputs are the design's own nets, taken by
// hierarchical name in fhr_link_monitor below, and sampled at the core clock.
module fhr_link_monitor_port #(
  parameter int PORT = 0
) (
  input  logic       clk,
  input  logic       active,
  input  longint     cycle,

  // link_rx at the top
  input  logic       free_valid,
  input  logic [1:0] free_type,
  input  logic       free_ack,
  input  logic       enabled,
  input  logic       head_valid,
  input  logic [1:0] head_kind,
  input  logic       head_retire,
  input  logic       commit_queue_full,
  input  logic       commit_valid,
  input  logic       commit_ack,
  input  logic [4:0] fifo_count,

  // page map lane and reclaim set, shared with other ports
  input  logic       lane_partner_taken,
  input  logic       mark_by_drop,
  input  logic       mark_by_other_port,
  input  logic       wheel_drop,
  input  logic       wheel_take,
  input  logic       wheel_commit_take,
  input  logic       wheel_stage_busy,

  // partition
  input  logic [4:0] credits,
  input  logic       message_valid,
  input  logic       message_ready,
  input  logic       word_valid,
  input  logic [4:0] job_count,
  input  logic       job_valid,
  input  logic       job_ready,
  input  logic       descriptor_wait,
  input  logic       receive_valid,
  input  logic       receive_ready,
  input  logic [1:0] overflow_words,
  input  logic       write_clk,
  input  logic       write_lost
);

  import fhr_pkg::*;

  // FREE at the top
  longint free_wait;
  longint free_wait_type [4];
  longint free_run;
  longint free_longest;
  logic [1:0] free_longest_type;
  longint page_by_partner;
  longint page_by_nothing;
  longint desc_by_drop;
  longint desc_by_other_port;
  longint desc_by_nothing;
  longint free_first;

  // link FIFO head
  longint head_held [4];
  longint fifo_full;
  longint fifo_full_since;

  // COMMIT
  longint commit_wait;
  longint commit_held;
  longint commit_taken;
  longint commit_held_other;
  longint commit_held_drop;
  longint commit_held_stage;

  // partition
  longint sender_held;
  longint sender_no_credit;
  longint sender_behind_words;
  longint sender_since;
  longint words_held;
  longint job_full;
  longint job_full_since;
  longint job_blocked;
  longint descriptor_waits;
  longint receive_stalled;
  longint receive_since;
  longint overflow;
  longint overflow_first;
  longint overflow_last;

  // The last 64 cycles of each condition, so that the cycles leading to a
  // lost word are counted even where the condition has ended by then.
  localparam int WINDOW = 64;

  typedef enum int {
    H_FREE,
    H_COMMIT,
    H_FIFO_FULL,
    H_NO_CREDIT,
    H_JOB_FULL,
    H_NOT_READ,
    H_HEAD_WRITE,
    H_HEAD_DESC,
    H_DESC_WAIT,
    H_BEHIND_WORDS,
    H_COUNT
  } history_t;

  logic [WINDOW-1:0] history [H_COUNT];
  logic [H_COUNT-1:0] now;
  int at_loss_window [H_COUNT];

  // first lost word on the write side, in core cycles, and what came before each lost word
  longint lost_first;
  longint lost_count;
  longint lost_window [H_COUNT];
  longint lost_after_free_start;
  longint lost_after_commit_start;
  longint commit_first;
  longint commit_last;

  // state at the first counted loss
  longint at_loss_free_wait;
  longint at_loss_free_run;
  logic [1:0] at_loss_free_type;
  longint at_loss_free_longest;
  longint at_loss_fifo_since;
  longint at_loss_sender_since;
  longint at_loss_job_since;
  longint at_loss_receive_since;
  longint at_loss_commit_wait;

  initial begin
    foreach (history[h]) begin
      history[h] = '0;
      at_loss_window[h] = 0;
      lost_window[h] = 0;
    end
    free_wait = 0;
    foreach (free_wait_type[t])
      free_wait_type[t] = 0;
    foreach (head_held[k])
      head_held[k] = 0;
    free_run = 0;
    free_longest = 0;
    free_longest_type = '0;
    page_by_partner = 0;
    page_by_nothing = 0;
    desc_by_drop = 0;
    desc_by_other_port = 0;
    desc_by_nothing = 0;
    free_first = -1;
    fifo_full = 0;
    fifo_full_since = -1;
    commit_wait = 0;
    commit_held = 0;
    commit_taken = 0;
    commit_held_other = 0;
    commit_held_drop = 0;
    commit_held_stage = 0;
    sender_held = 0;
    sender_no_credit = 0;
    sender_behind_words = 0;
    sender_since = -1;
    words_held = 0;
    job_full = 0;
    job_full_since = -1;
    job_blocked = 0;
    descriptor_waits = 0;
    receive_stalled = 0;
    receive_since = -1;
    overflow = 0;
    overflow_first = -1;
    overflow_last = -1;
    lost_first = -1;
    lost_count = 0;
    commit_first = -1;
    commit_last = -1;
    lost_after_free_start = 0;
    lost_after_commit_start = 0;
    at_loss_free_wait = 0;
    at_loss_free_run = 0;
    at_loss_free_type = '0;
    at_loss_free_longest = 0;
    at_loss_fifo_since = -1;
    at_loss_sender_since = -1;
    at_loss_job_since = -1;
    at_loss_receive_since = -1;
    at_loss_commit_wait = 0;
  end

  // The state is taken at the lost word itself, a few cycles before the
  // counter sees it through the synchronizer.
  always @(posedge write_clk) begin
    if (active && write_lost) begin
      lost_count++;
      foreach (history[h])
        lost_window[h] += $countones(history[h]);
      if (free_first >= 0)
        lost_after_free_start++;
      if (commit_first >= 0)
        lost_after_commit_start++;
      if (lost_first < 0) begin
        lost_first = cycle;
        at_loss_free_wait = free_wait;
        at_loss_free_run = free_run;
        at_loss_free_type = free_type;
        at_loss_free_longest = free_longest;
        at_loss_fifo_since = fifo_full_since;
        at_loss_sender_since = sender_since;
        at_loss_job_since = job_full_since;
        at_loss_receive_since = receive_since;
        at_loss_commit_wait = commit_wait;
        foreach (history[h])
          at_loss_window[h] = $countones(history[h]);
      end
    end
  end

  always @(posedge clk) begin
    if (active) begin
      // FREE held at the top, and what its lane or the reclaim set took instead
      if (free_valid && !free_ack) begin
        free_wait++;
        free_wait_type[free_type]++;
        free_run++;
        if (free_first < 0)
          free_first = cycle;
        if (free_run > free_longest) begin
          free_longest = free_run;
          free_longest_type = free_type;
        end
        if (free_type == FREE_PAGE) begin
          if (lane_partner_taken)
            page_by_partner++;
          else
            page_by_nothing++;
        end else begin
          if (mark_by_drop)
            desc_by_drop++;
          else if (mark_by_other_port)
            desc_by_other_port++;
          else
            desc_by_nothing++;
        end
      end else begin
        free_run = 0;
      end

      // link FIFO head that did not move
      if (enabled && head_valid && !head_retire)
        head_held[head_kind]++;
      if (fifo_count == 5'(LINK_FIFO_DEPTH)) begin
        fifo_full++;
        if (fifo_full_since < 0)
          fifo_full_since = cycle;
      end else begin
        fifo_full_since = -1;
      end

      // COMMIT at the queue and at the wheel
      if (enabled && head_valid && head_kind == MSG_COMMIT && commit_queue_full) begin
        commit_wait++;
        if (commit_first < 0)
          commit_first = cycle;
        commit_last = cycle;
      end
      if (commit_ack)
        commit_taken++;
      if (commit_valid && !commit_ack) begin
        commit_held++;
        if (wheel_commit_take)
          commit_held_other++;
        else if (wheel_drop)
          commit_held_drop++;
        else if (wheel_stage_busy || wheel_take)
          commit_held_stage++;
      end

      // partition sender and job queue
      if (message_valid && !message_ready) begin
        sender_held++;
        if (credits == 5'd0)
          sender_no_credit++;
        else if (word_valid)
          sender_behind_words++;
        if (sender_since < 0)
          sender_since = cycle;
      end else begin
        sender_since = -1;
      end
      if (word_valid && credits == 5'd0)
        words_held++;
      if (job_count == 5'(JOB_QUEUE)) begin
        job_full++;
        if (job_full_since < 0)
          job_full_since = cycle;
      end else begin
        job_full_since = -1;
      end
      if (job_valid && !job_ready)
        job_blocked++;
      if (descriptor_wait)
        descriptor_waits++;

      // receive FIFO
      if (receive_valid && !receive_ready) begin
        receive_stalled++;
        if (receive_since < 0)
          receive_since = cycle;
      end else begin
        receive_since = -1;
      end
      if (overflow_words != 2'd0) begin
        if (overflow_first < 0)
          overflow_first = cycle;
        overflow_last = cycle;
        overflow += overflow_words;
      end

      now[H_FREE] = free_valid && !free_ack;
      now[H_COMMIT] = enabled && head_valid && head_kind == MSG_COMMIT && commit_queue_full;
      now[H_FIFO_FULL] = (fifo_count == 5'(LINK_FIFO_DEPTH));
      now[H_NO_CREDIT] = (credits == 5'd0) && (message_valid || word_valid);
      now[H_JOB_FULL] = (job_count == 5'(JOB_QUEUE));
      now[H_DESC_WAIT] = descriptor_wait;
      now[H_BEHIND_WORDS] = message_valid && !message_ready && (credits != 5'd0) && word_valid;
      now[H_NOT_READ] = receive_valid && !receive_ready;
      now[H_HEAD_WRITE] = enabled && head_valid && !head_retire && head_kind == MSG_WRITE;
      now[H_HEAD_DESC] = enabled && head_valid && !head_retire && head_kind == MSG_DESC;
      foreach (history[h])
        history[h] = {history[h][WINDOW-2:0], now[h]};
    end
  end

  function automatic string since(longint start);
    return (start < 0) ? "no" : $sformatf("since %0d", start);
  endfunction

  function automatic string at(longint value);
    return (value < 0) ? "none" : $sformatf("%0d", value);
  endfunction

  function automatic real average(longint total);
    return real'(total) / real'(lost_count);
  endfunction

  function automatic string free_name(logic [1:0] kind);
    case (kind)
      FREE_PAGE: return "page";
      FREE_DESC: return "descriptor";
      FREE_DESC_WRITTEN: return "written descriptor";
      default: return "unknown";
    endcase
  endfunction

  task automatic report();
    $display("link_monitor: port %0d FREE waits %0d cycles (page %0d, descriptor %0d, written descriptor %0d), longest %0d (%s), first at %s; page FREE behind port %0d on its lane %0d, behind nothing %0d; descriptor FREE behind the reclaim set marking a drop at append %0d, another port's FREE %0d, nothing %0d",
             PORT, free_wait, free_wait_type[FREE_PAGE], free_wait_type[FREE_DESC], free_wait_type[FREE_DESC_WRITTEN],
             free_longest, free_name(free_longest_type), at(free_first),
             (PORT + 4) % 8, page_by_partner, page_by_nothing, desc_by_drop, desc_by_other_port, desc_by_nothing);
    $display("link_monitor: port %0d link FIFO head held %0d cycles behind WRITE, %0d DESC, %0d COMMIT, %0d FREE; FIFO full %0d cycles",
             PORT, head_held[MSG_WRITE], head_held[MSG_DESC], head_held[MSG_COMMIT], head_held[MSG_FREE], fifo_full);
    $display("link_monitor: port %0d COMMIT waits %0d cycles at a full queue, from %s to %s; %0d commits taken by the wheel, held %0d cycles (wheel on another port %0d, on a drop %0d, on its pipeline or a take %0d)",
             PORT, commit_wait, at(commit_first), at(commit_last), commit_taken, commit_held, commit_held_other, commit_held_drop, commit_held_stage);
    $display("link_monitor: port %0d link_tx message held %0d cycles (no credit %0d, behind words %0d), words held for credit %0d; job queue full %0d cycles, job refused %0d, descriptor wait %0d",
             PORT, sender_held, sender_no_credit, sender_behind_words, words_held, job_full, job_blocked, descriptor_waits);
    $display("link_monitor: port %0d receive FIFO not read %0d cycles; words lost %0d, first at %s, %0d of them after the port's first FREE wait and %0d after its first COMMIT wait; RX_OVERFLOW %0d, counted from %s to %s",
             PORT, receive_stalled, lost_count, at(lost_first), lost_after_free_start, lost_after_commit_start, overflow,
             at(overflow_first), at(overflow_last));
    if (lost_count > 0)
      $display("link_monitor: port %0d in the %0d cycles before a lost word, on average: FREE waiting %0.1f, COMMIT waiting %0.1f, link FIFO head held behind WRITE %0.1f and DESC %0.1f, link FIFO full %0.1f, link_tx without credit %0.1f, message held behind words %0.1f, job queue full %0.1f, descriptor wait %0.1f, receive FIFO not read %0.1f",
               PORT, WINDOW, average(lost_window[H_FREE]), average(lost_window[H_COMMIT]), average(lost_window[H_HEAD_WRITE]),
               average(lost_window[H_HEAD_DESC]), average(lost_window[H_FIFO_FULL]),
               average(lost_window[H_NO_CREDIT]), average(lost_window[H_BEHIND_WORDS]), average(lost_window[H_JOB_FULL]),
               average(lost_window[H_DESC_WAIT]), average(lost_window[H_NOT_READ]));
    if (lost_first >= 0)
      $display("link_monitor: port %0d first word lost at cycle %0d (counted at %0d): FREE had waited %0d cycles in all, longest %0d, now %0d (%s); link FIFO full %s; link_tx held %s; job queue full %s; receive FIFO not read %s; COMMIT waits %0d",
               PORT, lost_first, overflow_first, at_loss_free_wait, at_loss_free_longest, at_loss_free_run,
               free_name(at_loss_free_type), since(at_loss_fifo_since), since(at_loss_sender_since),
               since(at_loss_job_since), since(at_loss_receive_since), at_loss_commit_wait);
    if (lost_first >= 0)
      $display("link_monitor: port %0d in the %0d cycles before the first lost word: FREE waiting %0d, COMMIT waiting %0d, link FIFO full %0d, link_tx without credit %0d, message held behind words %0d, job queue full %0d, descriptor wait %0d, receive FIFO not read %0d",
               PORT, WINDOW, at_loss_window[H_FREE], at_loss_window[H_COMMIT], at_loss_window[H_FIFO_FULL],
               at_loss_window[H_NO_CREDIT], at_loss_window[H_BEHIND_WORDS], at_loss_window[H_JOB_FULL],
               at_loss_window[H_DESC_WAIT], at_loss_window[H_NOT_READ]);
  endtask

endmodule

// Bound into the bench by the probe runner only. It is active in the
// drop_tails and commit_hold runs, and in any other run with +link_monitor=1.
module fhr_link_monitor;
  import fhr_pkg::*;

  logic   active;
  longint cycle;
  string  test_name;
  int     requested;

  initial begin
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    active = (test_name == "drop_tails" || test_name == "commit_hold");
    if ($value$plusargs("link_monitor=%d", requested))
      active = (requested != 0);
    cycle = 0;
  end

  // core cycles from the release of the core reset
  logic clk;

  assign clk = fhr_tb.dut.clk;

  always @(posedge clk)
    if (fhr_tb.dut.rst_n)
      cycle++;

  // page map lanes, reclaim set and wheel
  logic [7:0] page_request;
  logic [7:0] page_winner;
  logic       page_release;
  logic       page_reclaim;
  logic       page_link;
  logic       mark_drop;
  logic       mark_take;
  logic [7:0] mark_request;
  logic [7:0] mark_winner;
  logic       reclaim_busy;
  logic       wheel_drop;
  logic       wheel_take;
  logic       wheel_commit_take;
  logic       wheel_stage_busy;

  assign page_request = fhr_tb.dut.u_page_allocator.page_free_request;
  assign page_winner = fhr_tb.dut.u_page_allocator.page_free_winner;
  assign page_release = fhr_tb.dut.u_page_allocator.release_page_valid;
  assign page_reclaim = fhr_tb.dut.u_page_allocator.reclaim_page_ack;
  assign page_link = fhr_tb.dut.u_page_allocator.page_free_link;
  assign mark_drop = fhr_tb.dut.u_page_allocator.drop_valid;
  assign mark_take = fhr_tb.dut.u_page_allocator.written_take;
  assign mark_request = fhr_tb.dut.u_page_allocator.written_request;
  assign mark_winner = fhr_tb.dut.u_page_allocator.written_winner;
  assign reclaim_busy = (fhr_tb.dut.u_page_allocator.reclaim_state != 3'd0);
  assign wheel_drop = fhr_tb.dut.u_timing_wheel.drop_valid || fhr_tb.dut.u_timing_wheel.dropping;
  assign wheel_take = fhr_tb.dut.u_timing_wheel.take_needed;
  assign wheel_commit_take = fhr_tb.dut.u_timing_wheel.commit_take;
  assign wheel_stage_busy = fhr_tb.dut.u_timing_wheel.read_stage.valid;

  // shared figures
  longint lane_taken [4];
  longint lane_both;
  longint release_pages;
  longint reclaim_pages;
  longint link_free_cycles;
  longint marks_drop;
  longint marks_port;
  longint marks_refused;
  longint reclaim_cycles;
  longint reclaim_state_cycles [8];
  longint reclaim_page_stalls;
  longint reclaim_jobs;
  longint drop_cycles;
  logic [2:0] reclaim_state;
  logic       reclaim_start;

  assign reclaim_state = fhr_tb.dut.u_page_allocator.reclaim_state;
  assign reclaim_start = fhr_tb.dut.u_page_allocator.reclaim_start;

  initial begin
    foreach (lane_taken[k])
      lane_taken[k] = 0;
    lane_both = 0;
    release_pages = 0;
    reclaim_pages = 0;
    link_free_cycles = 0;
    marks_drop = 0;
    marks_port = 0;
    marks_refused = 0;
    foreach (reclaim_state_cycles[k])
      reclaim_state_cycles[k] = 0;
    reclaim_cycles = 0;
    reclaim_page_stalls = 0;
    reclaim_jobs = 0;
    drop_cycles = 0;
  end

  always @(posedge clk) begin
    if (active) begin
      for (int l = 0; l < 4; l++) begin
        if (page_winner[l] || page_winner[l + 4])
          lane_taken[l]++;
        if (page_request[l] && page_request[l + 4])
          lane_both++;
      end
      if (page_link)
        link_free_cycles++;
      if (page_release)
        release_pages++;
      if (page_reclaim)
        reclaim_pages++;
      if (mark_drop)
        marks_drop++;
      if (mark_take)
        marks_port++;
      marks_refused += $countones(mark_request) - (mark_take ? 1 : 0);
      if (reclaim_busy)
        reclaim_cycles++;
      reclaim_state_cycles[reclaim_state]++;
      if (reclaim_state == 3'd3 && !page_reclaim)
        reclaim_page_stalls++;
      if (reclaim_start)
        reclaim_jobs++;
      if (wheel_drop)
        drop_cycles++;
    end
  end

  // descriptor pool and store, once the wheel sweep after reset is over
  logic [8:0] desc_free;
  logic [5:0] desc_queued;
  logic       store_read;
  logic [7:0] store_waiting;
  logic [7:0] store_head_ack;
  logic [7:0] store_tail_ack;
  longint     desc_free_low;
  longint     desc_free_low_cycle;
  longint     desc_spare_low;
  longint     desc_spare_low_cycle;
  longint     desc_empty_cycles;
  longint     store_read_cycles;
  longint     store_wait_cycles;
  longint     store_wait_read_cycles;
  longint     store_halves;

  assign desc_free = fhr_tb.dut.u_page_allocator.free_descs;
  assign desc_queued = fhr_tb.dut.u_page_allocator.queued_descs;
  assign store_read = fhr_tb.dut.u_desc_store.release_read_valid;
  assign store_head_ack = fhr_tb.dut.u_desc_store.write_ack_head;
  assign store_tail_ack = fhr_tb.dut.u_desc_store.write_ack_tail;
  assign store_waiting = (fhr_tb.dut.u_desc_store.write_valid_head & ~store_head_ack)
                       | (fhr_tb.dut.u_desc_store.write_valid_tail & ~store_tail_ack);

  initial begin
    desc_free_low = 256;
    desc_free_low_cycle = -1;
    desc_spare_low = 256;
    desc_spare_low_cycle = -1;
    desc_empty_cycles = 0;
    store_read_cycles = 0;
    store_wait_cycles = 0;
    store_wait_read_cycles = 0;
    store_halves = 0;
  end

  always @(posedge clk) begin
    if (active && fhr_tb.core_up) begin
      if (desc_free < desc_free_low) begin
        desc_free_low = desc_free;
        desc_free_low_cycle = cycle;
      end
      if (desc_free + desc_queued < desc_spare_low) begin
        desc_spare_low = desc_free + desc_queued;
        desc_spare_low_cycle = cycle;
      end
      if (desc_free == 9'd0)
        desc_empty_cycles++;
      if (store_read)
        store_read_cycles++;
      if (store_waiting != '0) begin
        store_wait_cycles++;
        if (store_read)
          store_wait_read_cycles++;
      end
      store_halves += $countones(store_head_ack) + $countones(store_tail_ack);
    end
  end

  // one monitor a port, on its partition's nets
  `define FHR_PORT_MONITOR(n) \
  fhr_link_monitor_port #( \
    .PORT (n) \
  ) u_port_``n`` ( \
    .clk               (clk), \
    .active            (active), \
    .cycle             (cycle), \
    .free_valid        (fhr_tb.dut.g_link[n].u_link_rx.free_valid), \
    .free_type         (fhr_tb.dut.g_link[n].u_link_rx.free_type), \
    .free_ack          (fhr_tb.dut.g_link[n].u_link_rx.free_ack), \
    .enabled           (fhr_tb.dut.g_link[n].u_link_rx.enabled), \
    .head_valid        (fhr_tb.dut.g_link[n].u_link_rx.stored_valid[0]), \
    .head_kind         (fhr_tb.dut.g_link[n].u_link_rx.head_kind), \
    .head_retire       (fhr_tb.dut.g_link[n].u_link_rx.retire[0]), \
    .commit_queue_full (fhr_tb.dut.g_link[n].u_link_rx.commit_queue_full), \
    .commit_valid      (fhr_tb.dut.g_link[n].u_link_rx.commit_valid), \
    .commit_ack        (fhr_tb.dut.g_link[n].u_link_rx.commit_ack), \
    .fifo_count        (fhr_tb.dut.g_link[n].u_link_rx.count), \
    .lane_partner_taken (page_winner[(n + 4) % 8]), \
    .mark_by_drop      (mark_drop), \
    .mark_by_other_port (mark_take && !mark_winner[n]), \
    .wheel_drop        (wheel_drop), \
    .wheel_take        (wheel_take), \
    .wheel_commit_take (wheel_commit_take), \
    .wheel_stage_busy  (wheel_stage_busy), \
    .credits           (fhr_tb.dut.u_port_``n``.u_port.u_link_tx.credits), \
    .message_valid     (fhr_tb.dut.u_port_``n``.u_port.u_link_tx.msg_valid), \
    .message_ready     (fhr_tb.dut.u_port_``n``.u_port.u_link_tx.msg_ready), \
    .word_valid        (fhr_tb.dut.u_port_``n``.u_port.u_link_tx.write_valid), \
    .job_count         (fhr_tb.dut.u_port_``n``.u_port.u_section_end.queue_count), \
    .job_valid         (fhr_tb.dut.u_port_``n``.u_port.u_section_end.job_valid), \
    .job_ready         (fhr_tb.dut.u_port_``n``.u_port.u_section_end.job_ready), \
    .descriptor_wait   (fhr_tb.dut.u_port_``n``.u_port.u_section_end.state == 3'd2 \
                        && fhr_tb.dut.u_port_``n``.u_port.u_section_end.desc_count == 3'd0), \
    .receive_valid     (fhr_tb.dut.u_port_``n``.u_port.fifo_valid), \
    .receive_ready     (fhr_tb.dut.u_port_``n``.u_port.fifo_ready), \
    .overflow_words    (fhr_tb.dut.u_port_``n``.u_port.overflow_words), \
    .write_clk         (fhr_tb.dut.u_port_``n``.u_port.u_rx_fifo.write_clk), \
    .write_lost        (fhr_tb.dut.u_port_``n``.u_port.u_rx_fifo.write_valid \
                        && fhr_tb.dut.u_port_``n``.u_port.u_rx_fifo.full) \
  );

  `FHR_PORT_MONITOR(0)
  `FHR_PORT_MONITOR(1)
  `FHR_PORT_MONITOR(2)
  `FHR_PORT_MONITOR(3)
  `FHR_PORT_MONITOR(4)
  `FHR_PORT_MONITOR(5)
  `FHR_PORT_MONITOR(6)
  `FHR_PORT_MONITOR(7)

  `undef FHR_PORT_MONITOR

  // The bench's own final block prints the verdict first, so these lines
  // follow it.
  final begin
    if (active) begin
      u_port_0.report();
      u_port_1.report();
      u_port_2.report();
      u_port_3.report();
      u_port_4.report();
      u_port_5.report();
      u_port_6.report();
      u_port_7.report();
      $display("link_monitor: top page map over %0d cycles: page FREEs taken by lanes 0 to 3 %0d %0d %0d %0d (%0d cycles with any), %0d lane cycles with both ports asking; release engine pages %0d, reclaim engine pages %0d; wheel drop waiting or deciding %0d cycles",
               cycle, lane_taken[0], lane_taken[1], lane_taken[2], lane_taken[3], link_free_cycles, lane_both,
               release_pages, reclaim_pages, drop_cycles);
      $display("link_monitor: top reclaim set marks %0d drops at append and %0d port FREEs, %0d port cycles waiting for a mark",
               marks_drop, marks_port, marks_refused);
      $display("link_monitor: top reclaim engine busy %0d cycles on %0d descriptors: read request %0d, read wait %0d, pages %0d (%0d of them yielding the page port), descriptor %0d",
               reclaim_cycles, reclaim_jobs, reclaim_state_cycles[1], reclaim_state_cycles[2], reclaim_state_cycles[3],
               reclaim_page_stalls, reclaim_state_cycles[4]);
      $display("link_monitor: top descriptors low-water mark %0d free in the map at cycle %0d, %0d in the map and grant queues at cycle %0d (%0d taken from the grant queues), map empty %0d cycles",
               desc_free_low, desc_free_low_cycle, desc_spare_low, desc_spare_low_cycle, 256 - desc_spare_low, desc_empty_cycles);
      $display("link_monitor: top descriptor store release reads %0d cycles; a link waiting to write %0d cycles, %0d of them behind a release read; %0d halves written",
               store_read_cycles, store_wait_cycles, store_wait_read_cycles, store_halves);
    end
  end

endmodule

bind fhr_tb fhr_link_monitor u_link_monitor();
