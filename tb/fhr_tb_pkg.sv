// Frame, header and stimulus helpers for the top-level testbench
package fhr_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int CONTEXTS = fhr_pkg::CONTEXTS;
  localparam real HALF_NS = 0.643004;
  localparam int C_LAG_NS = 10;
  localparam int C_LATENCY_NS = 80;
  localparam int RX_FLUSH_NS = 120;
  localparam int RX_OVERFLOW_SLACK = 32;
  localparam int LATENCY_LIMIT = 9;
  localparam int APPEND_WINDOW = 255;
  localparam int TAG_FIRST = 1;
  localparam int TAG_END = 2;
  localparam int TAG_BURST_START = 3;
  localparam int TAG_BURST_END = 4;
  localparam int TAG_MARK = 5;

  // Top registers
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_SLOT_SHIFT = 12'h008;
  localparam logic [11:0] A_GRACE = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_PORT_EN = 12'h014;
  localparam logic [11:0] A_QUOTA = 12'h020;
  localparam logic [11:0] A_RELEASED = 12'h040;
  localparam logic [11:0] A_LATE_DROP = 12'h044;
  localparam logic [11:0] A_APPEND_DROP = 12'h048;
  localparam logic [11:0] A_ECC_CORR = 12'h04C;
  localparam logic [11:0] A_ECC_UNCORR = 12'h050;
  localparam logic [11:0] A_GAP_MARKS = 12'h054;

  // Partition registers
  localparam int P_CTRL = 'h00;
  localparam int P_HOLD = 'h04;
  localparam int P_BUDGET = 'h08;
  localparam int P_PAGE_CAP = 'h0C;
  localparam int P_AGE_LIMIT = 'h10;
  localparam int P_COUNTERS = 'h20;
  localparam int APB_TIMEOUT = 400;
  localparam int IDLE_FREE_PAGES = 1024 - 8 * 8;
  localparam int IDLE_FREE_DESCS = 256 - 8 * 4;

  function automatic logic [11:0] part_addr(int p, int offset);
    return 12'h800 + 12'(p * 'h100 + offset);
  endfunction

  typedef struct {
    logic [15:0] data;
    bit start;
    bit valid;
    int tag;
  } half_t;

  typedef byte unsigned bytes_t[$];

  localparam int MAX_SECTION = 2048;
  localparam int MIN_SECTION = 60;
  localparam int IDLE_PORT_ID = 16'hFFFF;

  // Expectation of a section at the stream
  typedef enum int {MUST, MAY, NEVER} expect_e;

  // Partition outcomes of a frame, as bits of a mask
  localparam int OUT_COMMIT = 0;
  localparam int OUT_LATE = 1;
  localparam int OUT_FCS = 2;
  localparam int OUT_TYPE = 3;
  localparam int OUT_LONG = 4;
  localparam int OUT_CONTEXT = 5;
  localparam int OUT_FLOW = 6;
  localparam int OUT_UNCOUNTED = 7;
  localparam int OUT_ANY_DROP = 8;
  localparam int OUT_BUFFER = 9;

  // Partition counters, by register offset (0x20 + 4 * index)
  localparam int C_BURSTS = 0;
  localparam int C_BURST_HEC = 1;
  localparam int C_XGEM_HEC = 2;
  localparam int C_BIP = 3;
  localparam int C_FRAMES_OK = 4;
  localparam int C_FCS = 5;
  localparam int C_TYPE = 6;
  localparam int C_LONG = 7;
  localparam int C_LATE = 8;
  localparam int C_CONTEXT_FULL = 9;
  localparam int C_RECLAIMS = 10;
  localparam int C_AGE_OUTS = 11;
  localparam int C_FLOW_FULL = 12;
  localparam int C_SEQ_GAPS = 13;
  localparam int C_RX_OVERFLOW = 14;
  localparam int C_BUFFER_DROP = 15;
  localparam int COUNTERS = 16;

  function automatic string counter_name(int index);
    case (index)
      C_BURSTS: return "BURSTS";
      C_BURST_HEC: return "BURST_HEC_ERR";
      C_XGEM_HEC: return "XGEM_HEC_ERR";
      C_BIP: return "BIP_ERR";
      C_FRAMES_OK: return "FRAMES_OK";
      C_FCS: return "FCS_ERR";
      C_TYPE: return "TYPE_DROP";
      C_LONG: return "LONG_DROP";
      C_LATE: return "LATE_DROP";
      C_CONTEXT_FULL: return "CONTEXT_FULL";
      C_RECLAIMS: return "RECLAIMS";
      C_AGE_OUTS: return "AGE_OUTS";
      C_FLOW_FULL: return "FLOW_FULL";
      C_SEQ_GAPS: return "SEQ_GAPS";
      C_RX_OVERFLOW: return "RX_OVERFLOW";
      default: return "BUFFER_DROP";
    endcase
  endfunction

  // Counter that an outcome bit increments, or -1
  function automatic int outcome_counter(int outcome);
    case (outcome)
      OUT_COMMIT: return C_FRAMES_OK;
      OUT_LATE: return C_LATE;
      OUT_FCS: return C_FCS;
      OUT_TYPE: return C_TYPE;
      OUT_LONG: return C_LONG;
      OUT_CONTEXT: return C_CONTEXT_FULL;
      OUT_FLOW: return C_FLOW_FULL;
      OUT_BUFFER: return C_BUFFER_DROP;
      default: return -1;
    endcase
  endfunction

  // CRC-32 of IEEE 802.3, as zlib computes it
  function automatic logic [31:0] crc32(const ref bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // HEC field {BCH[11:0], P} over the top nbits of data
  function automatic logic [12:0] hec13(logic [63:0] data, int nbits);
    logic [75:0] remainder;
    remainder = {data, 12'b0};
    for (int bit_index = nbits + 11; bit_index >= 12; bit_index--)
      if (remainder[bit_index])
        remainder ^= 76'(13'h1539) << (bit_index - 12);
    return {remainder[11:0], ^{data, remainder[11:0]}};
  endfunction

  function automatic logic [31:0] burst_header(int onu_id, int ind);
    logic [18:0] data;
    data = {10'(onu_id), 9'(ind)};
    return {data, hec13(64'(data), 19)};
  endfunction

  function automatic logic [63:0] xgem_header(int pli, int key_index, int port_id, int lf, int options);
    logic [50:0] data;
    data = {14'(pli), 2'(key_index), 16'(port_id), 18'(options), 1'(lf)};
    return {data, hec13(64'(data), 51)};
  endfunction

  // Section: Ethernet frame without FCS, carrying one eCPRI IQ message
  function automatic bytes_t make_section(int length, int pc_id, int seq_id, bit vlan,
                                          int ethertype = 16'hAEFE, int revision = 8'h10,
                                          int message = 0, int last_byte = 8'h80);
    bytes_t data;
    int header;
    header = vlan ? 26 : 22;
    for (int i = 0; i < 6; i++) data.push_back(i == 0 ? 8'h02 : 8'(pc_id >> (i * 2)));
    for (int i = 0; i < 6; i++) data.push_back(i == 0 ? 8'h02 : 8'($urandom));
    if (vlan) begin
      data.push_back(8'h81);
      data.push_back(8'h00);
      data.push_back(8'h0A);
      data.push_back(8'(pc_id));
    end
    data.push_back(8'(ethertype >> 8));
    data.push_back(8'(ethertype));
    data.push_back(8'(revision));
    data.push_back(8'(message));
    data.push_back(8'((length - header + 4) >> 8));
    data.push_back(8'(length - header + 4));
    data.push_back(8'(pc_id >> 8));
    data.push_back(8'(pc_id));
    data.push_back(8'(seq_id));
    data.push_back(8'(last_byte));
    while (data.size() < length) data.push_back(8'($urandom));
    while (data.size() > length) void'(data.pop_back());
    return data;
  endfunction

  // Frame as sent: section and FCS, least significant byte of the CRC first
  function automatic bytes_t make_frame(const ref bytes_t section);
    bytes_t frame;
    logic [31:0] crc;
    frame = section;
    crc = crc32(section);
    for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
    return frame;
  endfunction

  class section_c;
    int id;
    int port;
    int pc_id;
    int seq;
    bytes_t data;
    bytes_t frame;
    int fault_mask = 1 << OUT_COMMIT;
    int outcome_mask;
    expect_e fate = NEVER;
    bit started;
    bit ended;
    bit released;
    bit marked;
    bit dropped;
    bit backward;
    realtime t_first;
    realtime t_end;
    int first_lo;
    int first_hi;
    int r_lo;
    int r_hi;
    int r_seen;
    int gap_pred;
    bit timely;
    int epoch;
    longint first_cycle;
    longint last_cycle;
  endclass

  class xgem_c;
    int port_id;
    int key_index;
    int lf = 1;
    int options;
    bit hec_bad;
    bytes_t payload;
    int first_of = -1;
    int end_of = -1;
  endclass

  class burst_c;
    int onu_id;
    int ind;
    bit header_bad;
    bit bip_bad;
    int cut_words;
    bit falling;
    xgem_c frames[$];
  endclass


  // Scoreboard, stimulus builder and the bench's copy of the configuration
  class fhr_scoreboard;
    string test_name = "workload";
    int errors;
    half_t half_q[PORTS][$];
    section_c previous;

    // Time of day and slots
    longint tod_offset = 64'd1_000_000_000;
    int slot_shift = 8;
    int epoch = 0;

    function longint tod_value(realtime t);
      return tod_offset + longint'($rtoi(t));
    endfunction

    function int slot_of(longint value);
      return int'((value >> slot_shift) & 64'hFFFF);
    endfunction

    function int slot_now();
      return slot_of(tod_value($realtime));
    endfunction

    function int sdiff(int a, int b);
      logic [15:0] d;
      d = 16'(a - b);
      return int'($signed(d));
    endfunction

    function int wrap16(int value);
      return value & 16'hFFFF;
    endfunction

    // Failures and verdict
    function void fail(string message);
      errors++;
      $error("%0t %s: %s", $realtime, test_name, message);
    endfunction

    // Scoreboard state
    section_c sections[$];
    section_c expected[PORTS][$];
    section_c recent[PORTS][$];
    int counter_lo[PORTS][COUNTERS];
    int counter_hi[PORTS][COUNTERS];
    int recent_burst_time[PORTS][$];
    int recent_burst_lo[PORTS][$];
    bit burst_open[PORTS];
    bit burst_on[PORTS];
    bit port_on[PORTS];
    int hold[PORTS];
    int budget[PORTS];
    int page_cap[PORTS];
    int age_limit[PORTS];
    int quota[PORTS];
    int grace = 63;
    int flow_expected[int];
    int flows_lo[PORTS];
    int flows_hi[PORTS];
    int next_seq[int];
    int last_seq[int];
    bit flow_unsure[int];
    bit flow_top_drop[int];
    int completed_seq[int];
    bit flow_mark_unsure[int];
    int top_late_lo;
    int top_late_hi;
    int top_append_lo;
    int top_append_hi;
    int released_count;
    int gap_count;
    int released_total;
    longint lost_words;
    bit check_timely = 1'b1;
    bit top_risk = 1'b0;
    bit buffer_risk = 1'b0;
    int buffer_sections[PORTS];
    bit append_check = 1'b0;
    int append_n_lo;
    int append_n_hi;
    longint burst_count = 0;
    bit ports_used[PORTS];
    realtime mark_time[PORTS];
    realtime trailer_time[PORTS];

    // Bank errors by the word that arrives at the stream: a single flip arrives corrected, a
    // double one as read
    logic [38:0] flip_mask[logic [31:0]];
    logic [31:0] flip_word[logic [31:0]];
    bit flip_used[logic [31:0]];
    int ecc_corrected;
    int ecc_uncorrectable;
    int flips_planned[2][2];

    // Release figures
    longint due_cycle[int];
    int due_last_slot = -1;
    longint last_tready_low = -1;
    int latency_max = -1;
    int latency_bound_max = -1;
    int latency_samples = 0;
    longint stall_cycles = 0;
    longint stall_within = 0;
    int stall_gaps = 0;
    longint stall_gap_max = 0;
    longint unclassified_idle = 0;
    bit measure = 1'b0;

    function void clear_counters();
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < COUNTERS; k++) begin
          counter_lo[p][k] = 0;
          counter_hi[p][k] = 0;
        end
    endfunction

    function void count(int p, int k, bit certain, int amount = 1);
      counter_hi[p][k] += amount;
      if (certain)
        counter_lo[p][k] += amount;
    endfunction

    function void tag_section(int p, int tag, realtime t);
      section_c s;
      longint now;
      int id;
      id = tag % (1 << 24);
      if (id >= sections.size()) begin
        fail($sformatf("bench: tag %h names no section", tag));
        return;
      end
      s = sections[id];
      now = tod_value($realtime);
      if (tag / (1 << 24) == TAG_FIRST) begin
        s.started = 1'b1;
        s.t_first = t;
        s.first_lo = slot_of(now - C_LAG_NS);
        s.first_hi = slot_of(now + C_LATENCY_NS);
      end else begin
        frame_end(s, t);
      end
    endfunction

    function void handle_tag(int p, int tag, realtime t);
      case (tag >> 24)
        TAG_FIRST, TAG_END: tag_section(p, tag, t);
        TAG_MARK: mark_time[p] = t;
        TAG_BURST_START: begin
          burst_open[p] = port_on[p];
          burst_on[p] = port_on[p];
        end
        default: begin
          trailer_time[p] = t;
          burst_end(p, tag % (1 << 24));
        end
      endcase
    endfunction

    // Burst trailer sent: burst-level counters
    function void burst_end(int p, int flags);
      bit header_bad;
      int lo;
      header_bad = flags[0];
      burst_open[p] = 1'b0;
      if (!burst_on[p])
        return;
      burst_count++;
      lo = 0;
      if (header_bad) begin
        count(p, C_BURSTS, 1'b1);
        count(p, C_BURST_HEC, 1'b1);
        lo = 'b11;
      end else begin
        count(p, C_BURSTS, 1'b1);
        lo = 'b1;
        if (flags[1]) begin
          count(p, C_BIP, 1'b1);
          lo |= 'b100;
        end
        if (flags[15:8] != 0) begin
          count(p, C_XGEM_HEC, 1'b1, flags[15:8]);
          lo |= 'b1000;
        end
      end
      recent_burst_time[p].push_back($rtoi($realtime));
      recent_burst_lo[p].push_back(lo | (flags[15:8] << 8));
      while (recent_burst_time[p].size() > 4) begin
        void'(recent_burst_time[p].pop_front());
        void'(recent_burst_lo[p].pop_front());
      end
    endfunction

    // Frame end on the wire: decide what the partition and the top must do with it
    function void frame_end(section_c s, realtime t);
      int p;
      int mask;
      int limit;
      int c_lo;
      int c_hi;
      int gap;
      int key;
      bit certain;
      longint now;
      p = s.port;
      s.ended = 1'b1;
      s.t_end = t;
      s.epoch = epoch;
      if (!burst_on[p]) begin
        s.fate = NEVER;
        s.outcome_mask = 0;
        return;
      end
      now = tod_value($realtime);
      c_lo = slot_of(now - C_LAG_NS);
      c_hi = slot_of(now + C_LATENCY_NS);
      mask = s.fault_mask;
      if (!s.started)
        mask = 1 << OUT_ANY_DROP;

      // Late at commit: release slot after the deadline
      if (mask[OUT_COMMIT]) begin
        limit = budget[p] - hold[p];
        if (sdiff(c_lo, s.first_hi) > limit)
          mask = (mask & ~(1 << OUT_COMMIT)) | (1 << OUT_LATE);
        else if (sdiff(c_hi, s.first_lo) > limit)
          mask |= 1 << OUT_LATE;
      end

      // Stress phases in which the buffer may run out: any section may be given up
      if (buffer_risk && mask[OUT_COMMIT]) begin
        mask |= 1 << OUT_BUFFER;
        buffer_sections[p]++;
      end

      // Flow table
      gap = 0;
      if (mask[OUT_COMMIT]) begin
        certain = (mask == (1 << OUT_COMMIT));
        key = (p << 16) | s.pc_id;
        if (completed_seq.exists(key) && ((s.seq - completed_seq[key]) & 255) inside {[128:255], 0})
          s.backward = 1'b1;
        else
          completed_seq[key] = s.seq;
        if (flow_expected.exists(key)) begin
          gap = flow_expected[key] < 0 ? 2 : int'(s.seq != flow_expected[key]);
          flow_expected[key] = certain ? (s.seq + 1) & 255 : -1;
        end else if (flows_lo[p] >= CONTEXTS) begin
          mask = (mask & ~(1 << OUT_COMMIT)) | (1 << OUT_FLOW);
        end else begin
          if (flows_hi[p] >= CONTEXTS)
            mask |= 1 << OUT_FLOW;
          flow_expected[key] = certain ? (s.seq + 1) & 255 : -1;
          flows_hi[p]++;
          if (certain)
            flows_lo[p]++;
        end
        certain = (mask == (1 << OUT_COMMIT));
        if (gap == 1 && certain)
          count(p, C_SEQ_GAPS, 1'b1);
        else if (gap != 0 && mask[OUT_COMMIT])
          count(p, C_SEQ_GAPS, 1'b0);
      end
      s.gap_pred = gap;
      s.outcome_mask = mask;

      // Partition counters
      for (int bit_index = 0; bit_index <= OUT_BUFFER; bit_index++) begin
        if (!mask[bit_index])
          continue;
        if (bit_index == OUT_ANY_DROP) begin
          count(p, C_FCS, 1'b0);
          count(p, C_TYPE, 1'b0);
          count(p, C_LONG, 1'b0);
        end else if (outcome_counter(bit_index) >= 0) begin
          count(p, outcome_counter(bit_index), $countones(mask) == 1);
        end
      end

      // Release expectation
      s.r_lo = wrap16(c_lo + hold[p]);
      s.r_hi = wrap16(c_hi + hold[p]);
      s.timely = check_timely;
      if (!mask[OUT_COMMIT]) begin
        s.fate = NEVER;
      end else begin
        s.fate = ($countones(mask) == 1 && !top_risk) ? MUST : MAY;
        if (append_check)
          classify_append(s);
      end
      if (s.fate != NEVER)
        expected[p].push_back(s);
      recent[p].push_back(s);
      while (recent[p].size() > 16)
        void'(recent[p].pop_front());
    endfunction

    // Append window against the next slot that the release engine reads
    function void classify_append(section_c s);
      int near;
      int far;
      near = sdiff(s.r_lo, append_n_hi);
      far = sdiff(s.r_hi, append_n_lo);
      if (near >= 0 && far <= APPEND_WINDOW)
        return;
      if (far < 0 || near > APPEND_WINDOW) begin
        s.fate = NEVER;
        top_append_lo++;
        top_append_hi++;
        flow_top_drop[(s.port << 16) | s.pc_id] = 1'b1;
      end else begin
        s.fate = MAY;
        top_append_hi++;
        flow_unsure[(s.port << 16) | s.pc_id] = 1'b1;
      end
    endfunction

    // Sections still filed when the release engine starts their slot late
    // Slots up to started_lo were started on time and stream; those up to started_hi may have been
    function void classify_release_late(int slot, int walk_slots, int started_lo, int started_hi);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < expected[p].size(); i++) begin
          section_c s;
          s = expected[p][i];
          if (s.released || s.fate == NEVER || sdiff(s.r_hi, started_lo) <= 0)
            continue;
          if (sdiff(s.r_lo, started_hi) <= 0) begin
            s.fate = MAY;
            top_late_hi++;
            flow_unsure[(s.port << 16) | s.pc_id] = 1'b1;
          end else if (sdiff(slot, s.r_hi) > grace) begin
            s.fate = NEVER;
            top_late_lo++;
            top_late_hi++;
            flow_top_drop[(s.port << 16) | s.pc_id] = 1'b1;
          end else if (sdiff(slot + walk_slots, s.r_lo) > grace) begin
            s.fate = MAY;
            top_late_hi++;
            flow_unsure[(s.port << 16) | s.pc_id] = 1'b1;
          end
        end
    endfunction

    // A section that ended shortly before an rx reset may have been lost in the FIFO
    function void rx_reset_uncertain(int p);
      int cut_burst_counters[7] = '{C_BURSTS, C_BURST_HEC, C_XGEM_HEC, C_BIP, C_FCS, C_TYPE, C_LONG};
      realtime now;
      now = $realtime;
      for (int i = 0; i < recent[p].size(); i++) begin
        section_c s;
        s = recent[p][i];
        if (now - s.t_end > RX_FLUSH_NS || s.released)
          continue;
        if (s.outcome_mask != 0) begin
          for (int bit_index = 0; bit_index < OUT_ANY_DROP; bit_index++)
            if (s.outcome_mask[bit_index] && outcome_counter(bit_index) >= 0
                && $countones(s.outcome_mask) == 1)
              counter_lo[p][outcome_counter(bit_index)]--;
          if (s.outcome_mask[OUT_COMMIT] && s.gap_pred == 1 && $countones(s.outcome_mask) == 1)
            counter_lo[p][C_SEQ_GAPS]--;
          if (s.outcome_mask[OUT_COMMIT])
            flow_expected[(p << 16) | s.pc_id] = -1;
        end
        if (s.fate == MUST)
          s.fate = MAY;
      end
      for (int i = 0; i < recent_burst_time[p].size(); i++) begin
        if (now - recent_burst_time[p][i] > RX_FLUSH_NS)
          continue;
        if (recent_burst_lo[p][i] & 'b1) counter_lo[p][C_BURSTS]--;
        if (recent_burst_lo[p][i] & 'b10) counter_lo[p][C_BURST_HEC]--;
        if (recent_burst_lo[p][i] & 'b100) counter_lo[p][C_BIP]--;
        if (recent_burst_lo[p][i] & 'b1000) counter_lo[p][C_XGEM_HEC] -= recent_burst_lo[p][i] >> 8;
      end
      // The cut burst may be counted, and its tail judged as a trailer or a bad frame
      if (burst_open[p]) begin
        foreach (cut_burst_counters[i])
          count(p, cut_burst_counters[i], 1'b0);
        burst_open[p] = 1'b0;
      end
    endfunction

    // Core reset clears every section, flow and counter
    function void scoreboard_core_reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < expected[p].size(); i++)
          expected[p][i].dropped = 1'b1;
        expected[p].delete();
        recent[p].delete();
        recent_burst_time[p].delete();
        recent_burst_lo[p].delete();
        flows_lo[p] = 0;
        flows_hi[p] = 0;
        port_on[p] = 1'b0;
        burst_on[p] = 1'b0;
        burst_open[p] = 1'b0;
      end
      clear_counters();
      for (int p = 0; p < PORTS; p++)
        buffer_sections[p] = 0;
      flow_expected.delete();
      last_seq.delete();
      flow_unsure.delete();
      flow_top_drop.delete();
      completed_seq.delete();
      flow_mark_unsure.delete();
      top_late_lo = 0;
      top_late_hi = 0;
      top_append_lo = 0;
      top_append_hi = 0;
      released_count = 0;
      gap_count = 0;
      previous = null;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
    endfunction

    function bit same_bytes(const ref bytes_t a, const ref bytes_t b);
      if (a.size() != b.size())
        return 1'b0;
      foreach (a[i])
        if (a[i] != b[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function int known_slot(section_c s);
      if (s.r_lo == s.r_seen || s.r_lo == s.r_hi)
        return s.r_lo;
      return -1;
    endfunction

    function int upper_slot(section_c s);
      return sdiff(s.r_seen, s.r_hi) < 0 ? s.r_seen : s.r_hi;
    endfunction

    // A whole section seen on the stream: match, order, slot, gap mark, figures
    function void section_out(int port, logic [3:0] user, longint first, longint last, int slot,
                              const ref bytes_t current, input longint idle_within, input longint idle_before);
      int index;
      int key;
      bit expect_gap;
      int n;
      longint start;
      section_c s;
      index = -1;
      for (int i = 0; i < expected[port].size(); i++)
        if (same_bytes(expected[port][i].data, current)) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("unexpected section on port %0d, %0d bytes, bytes 12..21 %p", port,
                       current.size(), current[12:21]));
        return;
      end
      s = expected[port][index];

      // Earlier sections of the port must have left first or been dropped
      for (int i = index - 1; i >= 0; i--) begin
        section_c e;
        e = expected[port][i];
        if (e.epoch != s.epoch)
          continue;
        if (e.fate == MUST)
          fail($sformatf("section %0d (port %0d, flow %h, seq %0d) lost or passed by section %0d",
                         e.id, port, e.pc_id, e.seq, s.id));
        e.dropped = 1'b1;
        key = (port << 16) | e.pc_id;
        if (!last_seq.exists(key))
          flow_unsure[key] = 1'b1;
        if (e.backward)
          flow_mark_unsure[key] = 1'b1;
        expected[port].delete(i);
      end
      expected[port].delete(find_index(port, s));
      if (s.fate == NEVER)
        fail($sformatf("section %0d (port %0d, flow %h, seq %0d) released, but it must have been dropped",
                       s.id, port, s.pc_id, s.seq));
      s.released = 1'b1;
      s.marked = user[3];
      s.first_cycle = first;
      s.last_cycle = last;
      s.r_seen = slot;
      released_count++;
      released_total++;

      // Release slot
      if (sdiff(slot, s.r_lo) < 0)
        fail($sformatf("section %0d (port %0d) released in slot %0d before its release slot %0d",
                       s.id, port, slot, s.r_lo));
      // A slot may start up to GRACE slots late and still stream, so that bounds the release
      if (s.timely && check_timely && s.fate == MUST && sdiff(slot, s.r_hi) > grace + 1)
        fail($sformatf("section %0d (port %0d) released in slot %0d, due in slot %0d at the latest and GRACE %0d",
                       s.id, port, slot, s.r_hi, grace));

      // Gap mark follows the flow's sequence as released
      // A dropped section that completed behind a later SEQ_ID of its flow may have taken the
      // flow table's SEQ_ID, so the mark of the flow's next released section is not known
      key = (port << 16) | s.pc_id;
      if (flow_mark_unsure.exists(key)) begin
        flow_mark_unsure.delete(key);
      end else if (last_seq.exists(key)) begin
        expect_gap = (s.seq != ((last_seq[key] + 1) & 255));
        if (user[3] != expect_gap)
          fail($sformatf("section %0d (port %0d, flow %h, seq %0d after %0d) gap mark %0d, expected %0d",
                         s.id, port, s.pc_id, s.seq, last_seq[key], user[3], expect_gap));
      end else if (!flow_unsure.exists(key) && s.gap_pred != 2) begin
        expect_gap = s.gap_pred[0] | flow_top_drop.exists(key);
        if (user[3] != expect_gap)
          fail($sformatf("section %0d (port %0d, flow %h, seq %0d, first of flow) gap mark %0d, expected %0d",
                         s.id, port, s.pc_id, s.seq, user[3], expect_gap));
      end
      last_seq[key] = s.seq;
      gap_count += user[3];

      // Stall and latency figures
      if (measure)
        release_figures(s, port, first, idle_within, idle_before);
      previous = s;
      s.data.delete();
      s.frame.delete();
    endfunction

    // Idle cycles within a slot are stalls; the first beat of a slot is timed from the later of
    // its due cycle and the cycle after the previous slot's last beat. A slot is known only when
    // the section left in the earliest slot its completion allows.
    function void release_figures(section_c s, int port, longint first, longint idle_within,
                                  longint idle_before);
      int n;
      int previous_known;
      int previous_upper;
      bit have_previous;
      int previous_lo;
      longint previous_last;
      longint start;
      have_previous = (previous != null);
      previous_known = -1;
      previous_upper = 0;
      previous_lo = 0;
      previous_last = -1;
      if (have_previous) begin
        previous_known = known_slot(previous);
        previous_upper = upper_slot(previous);
        previous_lo = previous.r_lo;
        previous_last = previous.last_cycle;
      end
      stall_cycles += idle_within;
      stall_within += idle_within;
      if (!have_previous)
        unclassified_idle += idle_before;
      else if ((previous_known >= 0 && known_slot(s) == previous_known)
               || sdiff(upper_slot(s), previous_lo) <= 0) begin
        stall_cycles += idle_before;
        if (idle_before > 0)
          stall_gaps++;
        if (idle_before > stall_gap_max)
          stall_gap_max = idle_before;
      end else
        unclassified_idle += idle_before;

      n = known_slot(s);
      if (n >= 0 && due_cycle.exists(n)) begin
        if (!have_previous || sdiff(n, previous_upper) > 0) begin
          start = due_cycle[n];
          if (previous_last + 1 > start)
            start = previous_last + 1;
          if (last_tready_low < start) begin
            latency_samples++;
            if (first - start > latency_max)
              latency_max = int'(first - start);
            if (first - start > LATENCY_LIMIT)
              fail($sformatf("section %0d (port %0d) first beat %0d cycles after slot %0d fell due",
                             s.id, port, first - start, n));
          end
        end
      end
      n = upper_slot(s);
      if (due_cycle.exists(n)) begin
        if (!have_previous || sdiff(n, previous_lo) > 0) begin
          start = due_cycle[n];
          if (previous_last + 1 > start)
            start = previous_last + 1;
          if (last_tready_low < start && first - start > latency_bound_max)
            latency_bound_max = int'(first - start);
        end
      end
    endfunction

    // A plan is refused when any of its words, as written, stored or arriving, meets another
    // plan's, so that each arriving word names one plan
    function bit plan_flip(logic [31:0] word, logic [38:0] mask, bit stored);
      logic [31:0] arrival;
      logic [31:0] kept;
      kept = word ^ mask[31:0];
      arrival = $countones(mask) == 1 ? word : kept;
      if (flip_used.exists(word) || flip_used.exists(kept))
        return 1'b0;
      flip_used[word] = 1'b1;
      flip_used[kept] = 1'b1;
      if (stored)
        fhr_bank_errors::write_flips[word] = mask;
      else
        fhr_bank_errors::read_flips[word] = mask;
      flip_mask[arrival] = mask;
      flip_word[arrival] = word;
      flips_planned[stored][$countones(mask) - 1]++;
      return 1'b1;
    endfunction

    // Bank errors in the words of every section built so far, by stream lane (word index mod 8).
    // As read, each of the 39 bits alone in every lane and double flips of each kind (two data
    // bits, a data and a check bit, two check bits); in stored words, single and double flips.
    // Header words, which repeat between sections, and each section's last word are left alone.
    function void plan_bank_errors();
      logic [31:0] candidates[8][$];
      logic [38:0] masks[$];
      int next[8];
      int first;
      int second;
      section_c s;
      foreach (sections[i]) begin
        s = sections[i];
        for (int w = 7; w < s.data.size() / 4 - 1; w++)
          candidates[w % 8].push_back({s.data[4*w], s.data[4*w+1], s.data[4*w+2], s.data[4*w+3]});
      end
      for (int lane = 0; lane < 8; lane++) begin
        masks.delete();
        for (int b = 0; b < 39; b++)
          masks.push_back(39'd1 << b);
        for (int k = 0; k < 2; k++) begin
          first = $urandom_range(0, 31);
          masks.push_back((39'd1 << first) | (39'd1 << ((first + $urandom_range(1, 31)) % 32)));
          masks.push_back((39'd1 << $urandom_range(0, 31)) | (39'd1 << $urandom_range(32, 38)));
          first = $urandom_range(32, 38);
          masks.push_back((39'd1 << first) | (39'd1 << (32 + (first - 32 + $urandom_range(1, 6)) % 7)));
        end
        next[lane] = 0;
        if (candidates[lane].size() < 4 * (masks.size() + 7)) begin
          fail($sformatf("bench: %0d words in lane %0d leave no room for the bank errors",
                         candidates[lane].size(), lane));
          continue;
        end
        foreach (masks[m])
          while (!plan_flip(candidates[lane][next[lane]], masks[m], 1'b0))
            next[lane] += 3;
        for (int k = 0; k < 7; k++) begin
          first = $urandom_range(0, 38);
          second = (first + $urandom_range(1, 38)) % 39;
          next[lane] += 3;
          while (!plan_flip(candidates[lane][next[lane]], k < 4 ? 39'd1 << first
                            : (39'd1 << first) | (39'd1 << second), 1'b1))
            next[lane] += 3;
        end
      end
    endfunction

    // Every beat: a corrected word must arrive as written and an uncorrectable one as read, with
    // tuser[4] on its beat. Words past the section's last one are neither counted nor marked.
    // The words that arrive as read are put back, so that the section still matches.
    function logic [255:0] bank_beat(logic [255:0] data, logic [31:0] keep, logic last, logic mark);
      int words;
      bit expect_mark;
      logic [31:0] word;
      logic [31:0] original;
      words = last ? ($countones(keep) + 3) / 4 : 8;
      expect_mark = 1'b0;
      for (int lane = 0; lane < words; lane++) begin
        word = {data[32*lane +: 8], data[32*lane+8 +: 8], data[32*lane+16 +: 8], data[32*lane+24 +: 8]};
        if (!flip_mask.exists(word))
          continue;
        if ($countones(flip_mask[word]) == 1) begin
          ecc_corrected++;
        end else begin
          ecc_uncorrectable++;
          expect_mark = 1'b1;
          original = flip_word[word];
          data[32*lane +: 32] = {original[7:0], original[15:8], original[23:16], original[31:24]};
        end
      end
      if (mark !== expect_mark)
        fail($sformatf("tuser[4] %0d on a beat, expected %0d", mark, expect_mark));
      return data;
    endfunction

    function int find_index(int port, section_c s);
      for (int i = 0; i < expected[port].size(); i++)
        if (expected[port][i] == s)
          return i;
      return 0;
    endfunction

    // Stimulus: bursts to port-bus halves
    function void push_word(int p, logic [31:0] word, bit start, int tag_first_half, int tag_second_half);
      half_t h;
      h.data = word[31:16];
      h.start = start;
      h.valid = 1'b1;
      h.tag = tag_first_half;
      half_q[p].push_back(h);
      h.data = word[15:0];
      h.start = 1'b0;
      h.tag = tag_second_half;
      half_q[p].push_back(h);
    endfunction

    function void push_idle(int p, int halves);
      half_t h;
      h.data = '0;
      h.start = 1'b0;
      h.valid = 1'b0;
      h.tag = 0;
      repeat (halves) half_q[p].push_back(h);
    endfunction

    // Burst words that no section expects, with the capture time of the first half kept in
    // mark_time. The burst header fails its HEC, so whatever part of the burst is taken is
    // discarded.
    function void push_stream(int p, int words);
      for (int i = 0; i < words; i++)
        push_word(p, i == 0 ? burst_header(1, 0) ^ 32'h8000_0000 : 32'($urandom), i == 0,
                  i == 0 ? TAG_MARK << 24 : 0, 0);
      ports_used[p] = 1'b1;
    endfunction

    function void enqueue_burst(int p, burst_c b, int gap_halves = 6);
      logic [31:0] words[$];
      int tags[$];
      logic [63:0] header;
      logic [31:0] bip;
      int xgem_errors;
      int flags;
      half_t h;
      bytes_t padded;

      words.push_back(burst_header(b.onu_id, b.ind) ^ (b.header_bad ? 32'h8000_0000 : 32'h0));
      tags.push_back((TAG_BURST_START << 24) | b.header_bad);
      xgem_errors = 0;
      foreach (b.frames[i]) begin
        xgem_c f;
        f = b.frames[i];
        header = xgem_header(f.payload.size(), f.key_index, f.port_id, f.lf, f.options);
        if (f.hec_bad) begin
          header ^= 64'h0000_0100_0000_0000;
          xgem_errors++;
        end
        words.push_back(header[63:32]);
        tags.push_back(f.first_of >= 0 ? ((TAG_FIRST << 24) | f.first_of) : 0);
        words.push_back(header[31:0]);
        tags.push_back(0);
        padded = f.payload;
        while (padded.size() % 4 != 0)
          padded.push_back(8'h00);
        for (int i = 0; i < padded.size(); i += 4) begin
          words.push_back({padded[i], padded[i+1], padded[i+2], padded[i+3]});
          tags.push_back((i + 4 >= padded.size() && f.end_of >= 0) ? ((TAG_END << 24) | f.end_of) : 0);
        end
      end
      repeat (b.cut_words) begin
        void'(words.pop_back());
        void'(tags.pop_back());
      end
      bip = '0;
      foreach (words[i])
        bip ^= words[i];
      words.push_back(b.bip_bad ? bip ^ 32'h0001_0000 : bip);
      flags = (b.header_bad ? 1 : 0) | (b.bip_bad ? 2 : 0) | (xgem_errors << 8);
      tags.push_back((TAG_BURST_END << 24) | flags);

      // A falling-edge start shifts the burst by one half
      if (b.falling)
        push_idle(p, 1);
      foreach (words[i]) begin
        int first_tag;
        first_tag = (i == 0 || (tags[i] >> 24) == TAG_FIRST) ? tags[i] : 0;
        push_word(p, words[i], i == 0, first_tag, first_tag == 0 ? tags[i] : 0);
      end
      push_idle(p, gap_halves + (b.falling ? 1 : 0));
      if (half_q[p].size() % 2 != 0)
        push_idle(p, 1);
      ports_used[p] = 1'b1;
    endfunction

    // Sections and fragments
    function section_c new_section(int p, int length, int pc_id, bit vlan = 1'b0);
      section_c s;
      int key;
      s = new();
      s.id = sections.size();
      s.port = p;
      s.pc_id = pc_id;
      key = (p << 16) | pc_id;
      if (!next_seq.exists(key))
        next_seq[key] = $urandom_range(0, 255);
      s.seq = next_seq[key];
      next_seq[key] = (next_seq[key] + 1) & 255;
      s.data = make_section(length, pc_id, s.seq, vlan);
      s.frame = make_frame(s.data);
      sections.push_back(s);
      return s;
    endfunction

    // The flipped bit lies past the eCPRI header, because the EtherType and eCPRI checks come
    // before the FCS check and a flip there would be counted as TYPE_DROP
    function void corrupt_fcs(section_c s);
      int header;
      int position;
      header = {s.frame[12], s.frame[13]} == 16'h8100 ? 26 : 22;
      position = $urandom_range(header, s.frame.size() - 1);
      s.frame[position] ^= 8'(1 << $urandom_range(0, 7));
      s.fault_mask = 1 << OUT_FCS;
    endfunction

    function xgem_c fragment_of(section_c s, int port_id, int offset, int length, bit last);
      xgem_c f;
      f = new();
      f.port_id = port_id;
      f.lf = last;
      f.options = $urandom_range(0, 'h3FFFF);
      for (int i = offset; i < offset + length; i++)
        f.payload.push_back(s.frame[i]);
      if (offset == 0)
        f.first_of = s.id;
      if (last)
        f.end_of = s.id;
      return f;
    endfunction

    function xgem_c whole(section_c s, int port_id);
      return fragment_of(s, port_id, 0, s.frame.size(), 1'b1);
    endfunction

    // Frame cut into pieces of the given sizes within one burst
    function void add_fragments(burst_c b, section_c s, int port_id, int pieces);
      int offset;
      int size;
      offset = 0;
      for (int i = 0; i < pieces - 1; i++) begin
        size = $urandom_range(1, (s.frame.size() - offset) / (pieces - i));
        b.frames.push_back(fragment_of(s, port_id, offset, size, 1'b0));
        offset += size;
      end
      b.frames.push_back(fragment_of(s, port_id, offset, s.frame.size() - offset, 1'b1));
    endfunction

    function xgem_c idle_frame();
      xgem_c f;
      f = new();
      f.port_id = IDLE_PORT_ID;
      f.lf = 1;
      repeat ($urandom_range(0, 12)) f.payload.push_back(8'($urandom));
      return f;
    endfunction

    function burst_c new_burst(int p, int site);
      burst_c b;
      b = new();
      b.onu_id = 16 * p + site + 1;
      b.ind = $urandom_range(0, 511);
      return b;
    endfunction

    function int xgem_id(int p, int site);
      return 'h1000 * (p + 1) + 'h10 * site + 1;
    endfunction

    // Traffic generator: bursts of rotating sites at line rate
    int profile_short_percent = 40;
    int profile_long_max = 1500;
    int profile_jumbo_percent = 2;
    int profile_fragment_percent = 25;
    int profile_cross_percent = 40;
    int profile_sites = 4;
    int profile_flows = 8;
    int profile_flow_first = 0;
    int profile_burst_bytes = 2500;
    int profile_gap_halves = 6;
    int profile_vlan_percent = 30;
    int profile_falling_percent = 10;
    int profile_idle_percent = 30;

    function int profile_length();
      if ($urandom_range(1, 100) <= profile_short_percent)
        return $urandom_range(60, 96);
      if ($urandom_range(1, 100) <= profile_jumbo_percent)
        return MAX_SECTION;
      return $urandom_range(97, profile_long_max);
    endfunction

    function int flow_id(int p, int index);
      return 'hC000 + 'h10 * (index % 3) + index + (p % 2);
    endfunction

    function void generate_traffic(int p, real duration_ns);
      section_c open_section[int];
      int open_offset[int];
      int site;
      int room;
      int length;
      int cut;
      real halves_budget;
      burst_c b;
      section_c s;
      halves_budget = duration_ns / HALF_NS + half_q[p].size();
      site = $urandom_range(0, profile_sites - 1);
      while (half_q[p].size() < halves_budget) begin
        site = (site + 1) % profile_sites;
        b = new_burst(p, site);
        b.falling = ($urandom_range(1, 100) <= profile_falling_percent);
        room = $urandom_range(profile_burst_bytes / 2, profile_burst_bytes * 3 / 2);

        // Rest of the site's frame from its previous burst
        if (open_section.exists(site)) begin
          s = open_section[site];
          b.frames.push_back(fragment_of(s, xgem_id(p, site), open_offset[site],
                                         s.frame.size() - open_offset[site], 1'b1));
          room -= s.frame.size() - open_offset[site] + 8;
          open_section.delete(site);
        end
        while (room > 80) begin
          length = profile_length();
          s = new_section(p, length, flow_id(p, profile_flow_first + $urandom_range(0, profile_flows - 1)),
                          $urandom_range(1, 100) <= profile_vlan_percent);
          if (s.frame.size() + 8 <= room) begin
            if ($urandom_range(1, 100) <= profile_fragment_percent)
              add_fragments(b, s, xgem_id(p, site), $urandom_range(2, 3));
            else
              b.frames.push_back(whole(s, xgem_id(p, site)));
            room -= s.frame.size() + 16;
          end else if ($urandom_range(1, 100) <= profile_cross_percent) begin
            cut = room - 8 > 1 ? room - 8 : 1;
            b.frames.push_back(fragment_of(s, xgem_id(p, site), 0, cut, 1'b0));
            open_section[site] = s;
            open_offset[site] = cut;
            room = 0;
          end else begin
            b.frames.push_back(whole(s, xgem_id(p, site)));
            room = 0;
          end
        end
        if ($urandom_range(1, 100) <= profile_idle_percent)
          b.frames.push_back(idle_frame());
        enqueue_burst(p, b, profile_gap_halves);
      end

      // Close every frame still open
      foreach (open_section[k]) begin
        b = new_burst(p, k);
        s = open_section[k];
        b.frames.push_back(fragment_of(s, xgem_id(p, k), open_offset[k], s.frame.size() - open_offset[k], 1'b1));
        enqueue_burst(p, b, profile_gap_halves);
      end
    endfunction

    // Scenario helpers
    function burst_c single_frames(int p, int site, section_c list[$]);
      burst_c b;
      b = new_burst(p, site);
      foreach (list[i])
        b.frames.push_back(whole(list[i], xgem_id(p, site)));
      return b;
    endfunction

    function section_c good(int p, int length, int flow, bit vlan = 1'b0);
      return new_section(p, length, flow_id(p, flow), vlan);
    endfunction

    function section_c bad_type(int p, int flow, int ethertype, int message, int last_byte, bit vlan);
      section_c s;
      int key;
      s = good(p, 100, flow, vlan);
      s.data = make_section(100, s.pc_id, s.seq, vlan, ethertype, 8'h10, message, last_byte);
      s.frame = make_frame(s.data);
      s.fault_mask = 1 << OUT_TYPE;
      return s;
    endfunction

    function longint slot_start_tod(int slot);
      longint now;
      longint base;
      now = tod_value($realtime);
      base = now - (now & ((64'd1 << slot_shift) - 1));
      return base + (longint'(sdiff(slot, slot_of(now))) << slot_shift);
    endfunction

  endclass

  // APB master and the register checks at the end of a run
  class fhr_apb;
    virtual fhr_tb_apb_if vif;
    fhr_scoreboard sb;
    bit chain;
    bit chained;
    int accesses;
    realtime access_ns;

    function new(virtual fhr_tb_apb_if vif, fhr_scoreboard sb);
      this.vif = vif;
      this.sb = sb;
    endfunction

    // Back-to-back accesses: each setup phase follows the previous access phase directly
    function void chain_begin();
      chain = 1'b1;
    endfunction

    // Called right after the last chained access returns, in the cycle that follows it
    function void chain_end();
      chain = 1'b0;
      if (chained)
        vif.psel <= 1'b0;
      chained = 1'b0;
    endfunction

    // With chain set, the next setup phase follows the access phase without an idle cycle
    task access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
      int waits;
      realtime start;
      waits = 0;
      start = $realtime;
      if (!chained)
        @(posedge vif.pclk);
      chained = 1'b0;
      vif.psel <= 1'b1;
      vif.penable <= 1'b0;
      vif.pwrite <= write;
      vif.paddr <= address;
      vif.pwdata <= write ? wdata : 32'($urandom);
      @(posedge vif.pclk);
      vif.penable <= 1'b1;
      forever begin
        @(posedge vif.pclk);
        if (vif.pready === 1'b1)
          break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          sb.fail($sformatf("APB access to %h never completed", address));
          break;
        end
      end
      rdata = vif.prdata;
      error = vif.pslverr;
      accesses++;
      access_ns += $realtime - start;
      if (vif.pready === 1'b1 && write == 0 && !error && $isunknown(vif.prdata))
        sb.fail($sformatf("APB read of %h returned unknown bits", address));
      vif.penable <= 1'b0;
      if (chain)
        chained = 1'b1;
      else
        vif.psel <= 1'b0;
    endtask

    task write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
      logic [31:0] unused;
      bit error;
      access(1'b1, address, data, unused, error);
      if (error != expect_error)
        sb.fail($sformatf("write of %h to %h: PSLVERR %0d, expected %0d", data, address, error, expect_error));
    endtask

    task read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
      bit error;
      access(1'b0, address, 32'h0, data, error);
      if (error != expect_error)
        sb.fail($sformatf("read of %h: PSLVERR %0d, expected %0d", address, error, expect_error));
    endtask

    task expect_value(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
      logic [31:0] data;
      read(address, data);
      if ((data & mask) !== (value & mask))
        sb.fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
    endtask

    // Partition counters are final once a port's last words are processed, so they are read
    // while the release engine still drains the buffer
    longint frames_ok;
    logic [31:0] counter_value[PORTS][COUNTERS];

    // A port's counters are read no earlier than this time (finish_checks sets it from the
    // port's last word); the chain of reads breaks for the wait, so that no setup phase is held
    realtime ready_at[PORTS];

    // APB reads cost about 80 ns each, so a port's counters that must read 0 are read only with
    // all_counters set, or one of them rotating with the port and the run when rotate is 0 or more
    task check_port_counters(bit all_counters, int rotate, bit overflow);
      localparam int FRAMES_SETTLE_NS = 2000;
      logic [31:0] value;
      int settled_ns;
      int failures;
      int sum_lo;
      int sum_hi;
      string line;
      frames_ok = 0;
      chain_begin();
      for (int p = 0; p < PORTS; p++) begin
        failures = sb.errors;
        if (!sb.ports_used[p])
          continue;
        if ($realtime < ready_at[p]) begin
          chain_end();
          #(ready_at[p] - $realtime);
          chain_begin();
        end
        for (int k = 0; k < COUNTERS; k++) begin
          if (!all_counters && (sb.counter_hi[p][k] == 0 || (k == C_BURSTS && rotate < 0)) && k != C_FRAMES_OK
              && !(overflow && k == C_RX_OVERFLOW) && !(rotate >= 0 && k == (p + rotate) % COUNTERS))
            continue;
          read(part_addr(p, P_COUNTERS + 4 * k), value);

          // A partition counts a frame as it sends the COMMIT, which can wait in the job queue
          // behind the link after the port's last word, so FRAMES_OK is read again until it
          // reaches its expected count, for up to FRAMES_SETTLE_NS
          if (k == C_FRAMES_OK) begin
            settled_ns = 0;
            while (int'(value) < sb.counter_lo[p][k] && settled_ns < FRAMES_SETTLE_NS) begin
              chain_end();
              #100;
              settled_ns += 100;
              chain_begin();
              read(part_addr(p, P_COUNTERS + 4 * k), value);
            end
          end
          counter_value[p][k] = value;
          if (k == C_FRAMES_OK)
            frames_ok += value;
          if (k == C_RX_OVERFLOW)
            sb.lost_words += value;
          if (int'(value) < sb.counter_lo[p][k] || int'(value) > sb.counter_hi[p][k])
            sb.fail($sformatf("port %0d %s = %0d, expected %0d..%0d", p, counter_name(k), value,
                              sb.counter_lo[p][k], sb.counter_hi[p][k]));
        end

        // A section that may be given up for buffer is either committed or dropped, so the two
        // counters add up to the sections sent
        if (sb.buffer_sections[p] > 0) begin
          sum_lo = sb.counter_lo[p][C_FRAMES_OK] + sb.counter_lo[p][C_BUFFER_DROP] + sb.buffer_sections[p];
          sum_hi = sb.counter_hi[p][C_FRAMES_OK] + sb.counter_lo[p][C_BUFFER_DROP];
          if (int'(counter_value[p][C_FRAMES_OK] + counter_value[p][C_BUFFER_DROP]) < sum_lo
              || int'(counter_value[p][C_FRAMES_OK] + counter_value[p][C_BUFFER_DROP]) > sum_hi)
            sb.fail($sformatf("port %0d FRAMES_OK %0d and BUFFER_DROP %0d add up to %0d, expected %0d..%0d", p,
                              counter_value[p][C_FRAMES_OK], counter_value[p][C_BUFFER_DROP],
                              counter_value[p][C_FRAMES_OK] + counter_value[p][C_BUFFER_DROP], sum_lo, sum_hi));
        end

        // All counters of a port that failed, to help the diagnosis
        if (sb.errors != failures && !all_counters) begin
          line = $sformatf("port %0d counters:", p);
          for (int k = 0; k < COUNTERS; k++) begin
            read(part_addr(p, P_COUNTERS + 4 * k), value);
            line = {line, $sformatf(" %s %0d", counter_name(k), value)};
          end
          $display("%s", line);
        end
      end
      chain_end();
    endtask

    task check_top_counters();
      logic [31:0] released;
      logic [31:0] late;
      logic [31:0] append;
      read(A_RELEASED, released);
      read(A_LATE_DROP, late);
      read(A_APPEND_DROP, append);
      if (released != sb.released_count)
        sb.fail($sformatf("RELEASED = %0d, the stream carried %0d sections", released, sb.released_count));
      if (int'(late) < sb.top_late_lo || int'(late) > sb.top_late_hi)
        sb.fail($sformatf("LATE_DROP = %0d, expected %0d..%0d", late, sb.top_late_lo, sb.top_late_hi));
      if (int'(append) < sb.top_append_lo || int'(append) > sb.top_append_hi)
        sb.fail($sformatf("APPEND_DROP = %0d, expected %0d..%0d", append, sb.top_append_lo, sb.top_append_hi));
      if (frames_ok != longint'(released) + late + append)
        sb.fail($sformatf("committed %0d sections, but released %0d + late %0d + append drops %0d",
                          frames_ok, released, late, append));
      $display("%s: committed %0d, released %0d, late %0d, append drops %0d", sb.test_name, frames_ok,
               released, late, append);
      expect_value(A_GAP_MARKS, sb.gap_count);
      expect_value(A_ECC_CORR, sb.ecc_corrected);
      expect_value(A_ECC_UNCORR, sb.ecc_uncorrectable);
      check_pool();
    endtask

    task check_pool();
      logic [31:0] status;
      read(A_STATUS, status);
      if (status[10:0] != IDLE_FREE_PAGES || status[20:12] != IDLE_FREE_DESCS || !status[24] || !status[25])
        sb.fail($sformatf("STATUS %h: free pages %0d, free descriptors %0d, empty %0d, init_done %0d",
                       status, status[10:0], status[20:12], status[24], status[25]));
    endtask
  endclass

endpackage
