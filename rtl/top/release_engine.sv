// Release engine: streams each due slot's sections to m_axis in commit order.
// A fetcher walks the slot's list ahead of the issuer and prefetches the open
// slot's head while no slot is being walked. A long section starts on its
// first descriptor and settles its flow, and so its gap mark, when the second
// one lands. The issuer reads one half row of eight banks per beat and frees
// each page after its last beat, or without reading it in a slot started more
// than GRACE slots late. Beats land in a six-entry buffer sized for the read
// loop and are corrected on their way into the output register.
module release_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         init_done,

  input  logic [25:6]  tod,
  input  logic [3:0]   slot_shift,
  input  logic [5:0]   grace,
  input  logic         release_enable,
  input  logic         buffer_empty,
  output logic [15:0]  slot_time,

  output logic [15:0]  next_slot,
  output logic         next_slot_fixed,
  output logic         next_slot_reset,
  input  logic         open_valid,
  input  logic         open_ready,
  input  logic [7:0]   open_head,
  input  logic [8:0]   open_count,
  input  logic         open_head_gap,
  output logic         slot_start,
  output logic [7:0]   link_read_id,
  input  logic [7:0]   link_next,
  input  logic         link_next_gap,
  output logic         section_valid,
  output logic [2:0]   section_port,
  output logic [5:0]   section_flow,
  output logic         section_dropped,
  input  logic         section_pending,

  output logic         desc_read_valid,
  output logic [7:0]   desc_read_id,
  output logic         desc_read_walk,
  output logic [7:0]   desc_walk_id,
  input  logic         desc_read_done,
  input  logic [79:0]  desc_pages,
  input  logic [9:0]   desc_length,
  input  logic         desc_continued,
  input  logic [7:0]   desc_next,
  input  logic [5:0]   desc_flow,
  input  logic [2:0]   desc_port,

  output logic         read_valid,
  output logic         read_half,
  output logic [10:0]  read_row,
  input  logic [38:0]  bank_rdata [16],

  output logic         page_free_valid,
  output logic [9:0]   page_free_id,
  output logic [2:0]   page_free_port,
  output logic         desc_free_valid,
  output logic [7:0]   desc_free_id,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         count_released,
  output logic         count_late,
  output logic         count_gap,
  output logic [3:0]   count_corrected,
  output logic [3:0]   count_uncorrectable
);

  // slot time
  logic [25:6]  tod_q;
  logic [15:0]  tod_shifted;

  // The shift is picked by a registered one-hot copy of SLOT_SHIFT, which
  // changes only while release is disabled.
  logic [4:0] shift_select;

  always_comb begin
    tod_shifted = '0;
    for (int k = 0; k < 5; k++) begin
      if (shift_select[k]) begin
        tod_shifted = tod_shifted | 16'(tod_q >> k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_select <= 5'b00100;
    end else begin
      for (int k = 0; k < 5; k++) begin
        shift_select[k] <= (slot_shift == 4'(6 + k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_q <= '0;
      slot_time <= '0;
    end else begin
      tod_q <= tod;
      slot_time <= tod_shifted;
    end
  end

  // The due and late tests are registered, made for the slot time and N of
  // the next cycle.
  logic [15:0] next_slot_next;
  logic [15:0] lag_next;
  logic        due_slot;
  logic        late_now;
  logic        far_behind;
  logic        due;

  assign lag_next = tod_shifted - next_slot_next;
  assign due = next_slot_fixed && release_enable && due_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_slot <= 1'b0;
      late_now <= 1'b0;
      far_behind <= 1'b0;
    end else begin
      due_slot <= (lag_next < 16'd576);
      late_now <= (lag_next > {10'd0, grace});
      far_behind <= !lag_next[15] && (lag_next >= 16'd576);
    end
  end

  // descriptor registers
  typedef struct packed {
    logic        valid;
    logic [79:0] pages;
    logic [9:0]  length;
    logic        continued;
    logic [7:0]  next;
    logic [5:0]  flow;
    logic [2:0]  port;
    logic [7:0]  id;
    logic        gap;
    logic        late;
    logic        prefetch;
  } next_t;

  typedef struct packed {
    logic        valid;
    logic [79:0] pages;
    logic [9:0]  length;
    logic [5:0]  flow;
    logic [7:0]  id;
  } second_t;

  next_t   upcoming;
  second_t second;

  // slot walk
  logic       walking;
  logic [8:0] remaining;
  logic       slot_late;
  logic [7:0] walk_id;
  logic       walk_gap;
  logic       walk_read;
  logic       walk_skip;
  logic       fetch_pending;
  logic       take_prefetched;

  assign take_prefetched = upcoming.valid && upcoming.prefetch;
  // While walking no slot can start, so the walk register picks the link read
  assign link_read_id = walking ? walk_id : open_head;

  // Until release is first enabled, N follows the slot time only while the
  // buffer is empty. The buffer_empty flag falls at least a cycle before the
  // wheel can take the commit of a section, so no section is filed against a
  // moving N. A later enable with an empty buffer sets N again, and the wheel
  // drops its open slot.
  logic enable_q;

  assign next_slot_reset = next_slot_fixed && release_enable && !enable_q && buffer_empty;

  // N far behind the slot time moves on by a multiple of 256 slots, to 320 to
  // 575 slots behind it. The wheel entry of N is N mod 256 and stays the same,
  // so every entry keeps its list, and its sections are now 65 or more slots
  // late and are dropped as the engine catches up. No slot starts in the cycle
  // of the move, because due_slot is 0 whenever far_behind is 1.
  logic [15:0] slot_time_behind;
  logic        moved_borrow;
  logic [15:0] next_slot_moved;

  assign moved_borrow = (next_slot[7:0] > slot_time_behind[7:0]);
  assign next_slot_moved = {slot_time_behind[15:8] - 8'(moved_borrow), next_slot[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_time_behind <= 16'hFEC0;
    end else begin
      slot_time_behind <= tod_shifted - 16'd320;
    end
  end

  // next N, the four cases exclusive
  always_comb begin
    if (slot_start) begin
      next_slot_next = next_slot + 16'd1;
    end else if ((!next_slot_fixed && buffer_empty) || next_slot_reset) begin
      next_slot_next = slot_time;
    end else if (far_behind) begin
      next_slot_next = next_slot_moved;
    end else begin
      next_slot_next = next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= '0;
      next_slot_fixed <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      enable_q <= release_enable;
      next_slot <= next_slot_next;
      if (!next_slot_fixed) begin
        next_slot_fixed <= release_enable && init_done;
      end
    end
  end

  // fetcher
  logic issuer_take;
  logic landing_taken;
  logic fetch_second;
  logic fetch_walk;
  logic fetch_prefetch;
  logic fetch_to_second;
  logic fetch_free;
  logic fetch_start;
  logic fetch_gap;
  logic fetch_late;
  logic fetch_is_prefetch;
  logic [7:0] fetch_id;

  // The second descriptor of a long section is read in the cycle its first
  // one lands, when the second register is free, one cycle before the first
  // reaches the next register.
  logic fetch_second_early;

  // The walk may read again in the cycle a read lands when that read needs
  // no register (a second descriptor, or a section taken straight to the
  // issuer), so that two-beat sections follow each other without a gap.
  assign fetch_free = !fetch_pending || (desc_read_done && (fetch_to_second || landing_taken));
  assign fetch_second_early = desc_read_done && fetch_pending && !fetch_to_second && desc_continued && !second.valid;
  assign fetch_second = !fetch_pending && upcoming.valid && upcoming.continued && !second.valid;
  assign fetch_walk = fetch_free && !fetch_second_early && !fetch_second && walking && !walk_read
                   && (!upcoming.valid || issuer_take);
  assign fetch_prefetch = !fetch_pending && !fetch_second && !walking && !slot_start && (!upcoming.valid || issuer_take)
                       && open_valid && (open_count != 9'd0);

  // The prefetched head is always taken as its slot starts. The slot's second
  // section is read in that cycle, from the head's link, and the walk then
  // steps past it unread.
  assign fetch_start = slot_start && take_prefetched && (open_count > 9'd1) && !fetch_second;
  assign walk_skip = walking && walk_read;
  assign desc_read_valid = fetch_second_early || fetch_second || fetch_walk || fetch_prefetch || fetch_start;

  // A read of the walk register's descriptor, which the store looks up from
  // that register to read a short one from the memory that holds it alone
  assign desc_read_walk = fetch_walk && !fetch_start;
  assign desc_walk_id = walk_id;

  always_comb begin
    if (fetch_second_early) begin
      desc_read_id = desc_next;
    end else if (fetch_second) begin
      desc_read_id = upcoming.next;
    end else if (fetch_start) begin
      desc_read_id = link_next;
    end else if (fetch_walk) begin
      desc_read_id = walk_id;
    end else begin
      desc_read_id = open_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      remaining <= '0;
      slot_late <= 1'b0;
      walk_id <= '0;
      walk_gap <= 1'b0;
      walk_read <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_to_second <= 1'b0;
      fetch_gap <= 1'b0;
      fetch_late <= 1'b0;
      fetch_is_prefetch <= 1'b0;
      fetch_id <= '0;
    end else begin
      if (slot_start) begin
        slot_late <= late_now;
        if (take_prefetched) begin
          walking <= (open_count > 9'd1);
          remaining <= open_count - 9'd1;
          walk_id <= link_next;
          walk_gap <= link_next_gap;
          walk_read <= fetch_start;
        end else begin
          walking <= (open_count != 9'd0);
          remaining <= open_count;
          walk_id <= open_head;
          walk_gap <= open_head_gap;
          walk_read <= 1'b0;
        end
      end else if (fetch_walk || walk_skip) begin
        walking <= (remaining > 9'd1);
        remaining <= remaining - 9'd1;
        walk_id <= link_next;
        walk_gap <= link_next_gap;
        walk_read <= 1'b0;
      end
      if (desc_read_valid) begin
        fetch_pending <= 1'b1;
        fetch_to_second <= fetch_second_early || fetch_second;
        if (fetch_start) begin
          fetch_gap <= link_next_gap;
        end else if (fetch_walk) begin
          fetch_gap <= walk_gap;
        end else begin
          fetch_gap <= open_head_gap;
        end
        fetch_late <= slot_start ? late_now : slot_late;
        fetch_is_prefetch <= fetch_prefetch;
        fetch_id <= desc_read_id;
      end else if (desc_read_done) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // issuer state
  logic        current_valid;
  logic [79:0] current_pages;
  logic [9:0]  current_length;
  logic        current_continued;
  logic [2:0]  current_port;
  logic        current_gap;
  logic        current_late;
  logic [4:0]  current_beat;
  logic [9:0]  current_page;
  logic        current_end;
  logic        beat_last_of_desc;
  logic        issue;
  logic        finish;
  logic        take_second;
  logic        take_upcoming;
  logic [2:0]  credits;
  logic        upcoming_ready;
  logic        upcoming_late;
  logic        owed;
  logic        settle;
  logic        section_gap;

  // page of the next beat, kept in a register so the read request leaves
  // the engine from flops
  logic [4:0]  step_beat;
  logic [2:0]  step_index;
  logic [9:0]  step_page;

  // A slot starts once the sections of the slot before it have all been
  // issued, so a slot held up behind a TREADY stall is judged late when it
  // really starts.
  assign slot_start = due && !walking && open_ready && !fetch_pending && !next_slot_reset
                   && !current_valid && !(upcoming.valid && !upcoming.prefetch);

  assign step_beat = current_beat + 5'd1;
  assign step_index = current_late ? step_beat[2:0] : step_beat[4:2];
  assign step_page = current_pages[10 * step_index +: 10];
  assign beat_last_of_desc = current_late ? (current_beat[2:0] == current_length[9:7])
                                          : (current_beat == current_length[9:5]);
  assign issue = current_valid && !current_late && (credits != 3'd0);
  assign finish = current_valid && (current_late || issue) && beat_last_of_desc;
  assign current_end = !current_valid || (finish && !current_continued);
  assign take_second = finish && current_continued;

  // A section of the slot being walked can be taken straight from the
  // descriptor read in the cycle it lands, so that a two-beat section is
  // followed without an idle cycle. Others wait in the next register.
  next_t landing;
  /* verilator lint_off UNUSEDSIGNAL */
  // a second descriptor is fetched from the held register only
  next_t offered;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  landing_direct;

  always_comb begin
    landing.valid = desc_read_done && fetch_pending && !fetch_to_second;
    landing.pages = desc_pages;
    landing.length = desc_length;
    landing.continued = desc_continued;
    landing.next = desc_next;
    landing.flow = desc_flow;
    landing.port = desc_port;
    landing.id = fetch_id;
    landing.gap = fetch_gap;
    landing.late = fetch_late;
    landing.prefetch = fetch_is_prefetch;
  end

  assign landing_direct = landing.valid && !landing.prefetch && !upcoming.valid;
  assign offered = upcoming.valid ? upcoming : (landing_direct ? landing : '0);

  // A long section needs no wait for its second descriptor, whose read is
  // always issued by the time its first one is taken (asserted below).
  assign upcoming_ready = offered.valid && (!offered.prefetch || slot_start);
  assign take_upcoming = current_end && upcoming_ready;
  assign issuer_take = take_upcoming;
  assign landing_taken = landing_direct && take_upcoming;
  assign upcoming_late = offered.prefetch ? late_now : offered.late;

  // Section bookkeeping. A one-descriptor section is settled when it is
  // taken. A long section owes its flow until the second descriptor is in
  // its register, at most three cycles after the take, and the beats issued
  // meanwhile take the gap mark when they reach the beat buffer.
  assign settle = owed && second.valid;
  assign section_valid = (take_upcoming && !offered.continued) || settle;
  assign section_port = owed ? current_port : offered.port;
  assign section_flow = owed ? second.flow : offered.flow;
  assign section_dropped = owed ? current_late : upcoming_late;
  assign section_gap = owed ? current_gap : offered.gap;
  assign count_released = section_valid && !section_dropped;
  assign count_late = section_valid && section_dropped;
  assign count_gap = count_released && (section_gap || section_pending);

  // frees: each page after its last beat, each descriptor when taken
  assign page_free_valid = current_valid && (current_late || (issue && ((current_beat[1:0] == 2'd3) || beat_last_of_desc)));
  assign page_free_id = current_page;
  assign page_free_port = current_port;
  assign desc_free_valid = take_upcoming || take_second;
  assign desc_free_id = take_second ? second.id : offered.id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upcoming <= '0;
      second <= '0;
      current_valid <= 1'b0;
      current_pages <= '0;
      current_length <= '0;
      current_continued <= 1'b0;
      current_port <= '0;
      current_gap <= 1'b0;
      current_late <= 1'b0;
      current_beat <= '0;
      current_page <= '0;
      owed <= 1'b0;
    end else begin
      // descriptor reads landing
      if (take_upcoming) begin
        upcoming.valid <= 1'b0;
      end
      if (slot_start && take_prefetched) begin
        upcoming.prefetch <= 1'b0;
        upcoming.late <= late_now;
      end
      if (take_second) begin
        second.valid <= 1'b0;
      end
      if (desc_read_done && fetch_pending) begin
        if (fetch_to_second) begin
          second.valid <= 1'b1;
          second.pages <= desc_pages;
          second.length <= desc_length;
          second.flow <= desc_flow;
          second.id <= fetch_id;
        end else if (!(landing_direct && take_upcoming)) begin
          upcoming.valid <= 1'b1;
          upcoming.pages <= desc_pages;
          upcoming.length <= desc_length;
          upcoming.continued <= desc_continued;
          upcoming.next <= desc_next;
          upcoming.flow <= desc_flow;
          upcoming.port <= desc_port;
          upcoming.id <= fetch_id;
          upcoming.gap <= fetch_gap;
          upcoming.late <= fetch_late;
          upcoming.prefetch <= fetch_is_prefetch;
        end
      end

      // issuer
      if (take_upcoming) begin
        current_valid <= 1'b1;
        current_pages <= offered.pages;
        current_length <= offered.length;
        current_continued <= offered.continued;
        current_port <= offered.port;
        current_gap <= offered.gap || (section_pending && !offered.continued);
        current_late <= upcoming_late;
        current_beat <= '0;
        current_page <= offered.pages[9:0];
      end else if (take_second) begin
        current_pages <= second.pages;
        current_length <= second.length;
        current_continued <= 1'b0;
        current_beat <= '0;
        current_page <= second.pages[9:0];
      end else if (finish) begin
        current_valid <= 1'b0;
      end else if (current_late || issue) begin
        current_beat <= step_beat;
        current_page <= step_page;
      end

      if (take_upcoming && offered.continued) begin
        owed <= 1'b1;
      end else if (settle) begin
        owed <= 1'b0;
      end
      if (settle && section_pending) begin
        current_gap <= 1'b1;
      end
    end
  end

  // bank read request
  logic last_beat;

  assign read_valid = issue;
  assign read_half = current_beat[0] ^ current_page[0];
  assign read_row = {current_page, current_beat[1]};
  assign last_beat = beat_last_of_desc && !current_continued;

  // beat tags along the read pipeline: grant, bank pins, SRAM
  typedef struct packed {
    logic       valid;
    logic       half;
    logic       last;
    logic [4:0] keep;
    logic [2:0] port;
    logic       gap;
    logic       owed;
  } beat_t;

  beat_t beat_issue;
  beat_t beat_pipe [3];

  always_comb begin
    beat_issue.valid = issue;
    beat_issue.half = read_half;
    beat_issue.last = last_beat;
    beat_issue.keep = last_beat ? current_length[4:0] : 5'd31;
    beat_issue.port = current_port;
    beat_issue.gap = current_gap;
    beat_issue.owed = owed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        beat_pipe[s] <= '0;
      end
    end else begin
      beat_pipe[0] <= beat_issue;
      beat_pipe[1] <= beat_pipe[0];
      beat_pipe[2] <= beat_pipe[1];
    end
  end

  // Beat buffer. Words are corrected as they arrive from the banks and kept
  // with their error flags, so that only a select lies between the buffer and
  // the stream registers.
  localparam int BUFFER_DEPTH = 6;

  typedef struct packed {
    logic [7:0][31:0] words;
    logic [7:0]       corrected;
    logic [7:0]       uncorrectable;
    logic             last;
    logic [4:0]       keep;
    logic [2:0]       port;
    logic             gap;
  } stored_t;

  stored_t    arriving;
  stored_t    buffer_entry [BUFFER_DEPTH];
  logic [2:0] buffer_write;
  logic [BUFFER_DEPTH-1:0] buffer_read_select;
  logic [2:0] buffer_count;
  logic       buffer_push;
  logic       buffer_pop;

  // The beat's half row is registered beside the bank pairs before the long
  // wire to the engine, so that the wire and the correction share a cycle
  // and the SRAM's output delay is not added to them.
  logic [38:0] beat_code [8];
  /* verilator lint_off UNUSEDSIGNAL */
  beat_t       beat_arrived;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        code_clk;

  fhr_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (beat_pipe[2].valid),
    .test_enable (test_enable),
    .gclk        (code_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_half
    always_ff @(posedge code_clk) begin
      beat_code[i] <= bank_rdata[{beat_pipe[2].half, 3'(i)}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_arrived <= '0;
    end else begin
      beat_arrived <= beat_pipe[2];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_decode
    fhr_secded_dec u_decoder (
      .code          (beat_code[i]),
      .data          (arriving.words[i]),
      .corrected     (arriving.corrected[i]),
      .uncorrectable (arriving.uncorrectable[i])
    );
  end

  assign arriving.last = beat_arrived.last;
  assign arriving.keep = beat_arrived.keep;
  assign arriving.port = beat_arrived.port;
  assign arriving.gap = beat_arrived.gap || (beat_arrived.owed && current_gap);

  assign buffer_push = beat_arrived.valid;
  assign buffer_pop = (buffer_count != 3'd0) && (!m_axis_tvalid || m_axis_tready);

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic    entry_clk;
    stored_t stored;

    fhr_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push && (buffer_write == 3'(e))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arriving;
    end

    assign buffer_entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read_select <= BUFFER_DEPTH'(1);
      buffer_count <= '0;
      credits <= 3'(BUFFER_DEPTH);
    end else begin
      if (buffer_push) begin
        buffer_write <= (buffer_write == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_write + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read_select <= {buffer_read_select[BUFFER_DEPTH-2:0], buffer_read_select[BUFFER_DEPTH-1]};
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
      credits <= credits - 3'(issue) + 3'(buffer_pop);
    end
  end

  // output register
  stored_t     head;
  logic [31:0] word_data [8];
  logic [7:0]  word_corrected;
  logic [7:0]  word_uncorrectable;
  logic [7:0]  word_valid;
  logic [31:0] lane_keep;

  always_comb begin
    head = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (buffer_read_select[e]) begin
        head = buffer_entry[e];
      end
    end
    for (int i = 0; i < 8; i++) begin
      word_data[i] = head.words[i];
    end
  end

  assign word_corrected = head.corrected;
  assign word_uncorrectable = head.uncorrectable;
  assign lane_keep = 32'hFFFF_FFFF >> (5'd31 - head.keep);

  // words past the section end in its last beat were never written
  assign word_valid = 8'hFF >> (3'd7 - head.keep[4:2]);

  // word error flags, counted a cycle later
  logic [7:0] corrected_flags;
  logic [7:0] uncorrectable_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_flags <= '0;
      uncorrectable_flags <= '0;
    end else begin
      corrected_flags <= {8{buffer_pop}} & word_valid & word_corrected;
      uncorrectable_flags <= {8{buffer_pop}} & word_valid & word_uncorrectable;
    end
  end

  always_comb begin
    count_corrected = '0;
    count_uncorrectable = '0;
    for (int i = 0; i < 8; i++) begin
      count_corrected = count_corrected + 4'(corrected_flags[i]);
      count_uncorrectable = count_uncorrectable + 4'(uncorrectable_flags[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tkeep <= '0;
      m_axis_tuser <= '0;
    end else if (buffer_pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= head.last;
      m_axis_tkeep <= lane_keep;
      m_axis_tuser <= {3'b0, (word_valid & word_uncorrectable) != 8'd0, head.gap, head.port};
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // byte 0 of a word is its bits 31:24 and goes to the lowest lane, and lanes
  // past the section end carry 0
  logic [255:0] lane_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_data[32 * i +: 32] = {word_data[i][7:0], word_data[i][15:8], word_data[i][23:16], word_data[i][31:24]};
    end
    for (int j = 0; j < 32; j++) begin
      lane_data[8 * j +: 8] = lane_data[8 * j +: 8] & {8{lane_keep[j]}};
    end
  end

  // The output register holds the complement, because the kit's flops have
  // only an inverted output and the port wants the true value.
  logic [255:0] tdata_inverted;

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      tdata_inverted <= ~lane_data;
    end
  end

  assign m_axis_tdata = ~tdata_inverted;

  assert property (@(posedge clk) disable iff (!rst_n) buffer_push |-> (buffer_count < 3'(BUFFER_DEPTH)) || buffer_pop);

  // N far behind
  assert property (@(posedge clk) disable iff (!rst_n) slot_start |-> next_slot_fixed && !next_slot_reset && !far_behind);
  assert property (@(posedge clk) disable iff (!rst_n)
                   ((16'(slot_time - next_slot) >= 16'd576) && (16'(slot_time - next_slot) <= 16'd32767))
                   |=> (16'($past(slot_time) - next_slot) < 16'd576));

  // A long section is taken only with its second descriptor held, in flight
  // or read in that cycle, and that descriptor is in its register before the
  // first one ends.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (take_upcoming && offered.continued) |-> second.valid || (fetch_pending && fetch_to_second)
                                                            || fetch_second || fetch_second_early);
  assert property (@(posedge clk) disable iff (!rst_n) take_second |-> second.valid);

  // A beat that left before its section settled reaches the buffer while
  // that section is still the issuer's, already settled.
  assert property (@(posedge clk) disable iff (!rst_n) (beat_arrived.valid && beat_arrived.owed) |-> (current_continued && !owed));

endmodule
