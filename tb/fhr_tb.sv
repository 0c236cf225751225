// Top-level self-checking testbench of the fronthaul reassembler
`timescale 1ns/1ps

module fhr_tb;
  import fhr_tb_pkg::*;



  // DUT ports
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] rx_fwd_clk;
  logic [7:0] rx_rst_n = '0;
  logic [127:0] rx_data;
  logic [7:0] rx_start;
  logic [7:0] rx_valid;
  logic core_rst_n = 1'b0;
  logic [63:0] tod = '0;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [7:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  fhr_tb_apb_if apb_bus (.pclk(pclk));

  fhr_top dut (
    .rx_fwd_clk(rx_fwd_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_start(rx_start),
    .rx_valid(rx_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tod(tod),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_bus.psel),
    .apb_penable(apb_bus.penable),
    .apb_pwrite(apb_bus.pwrite),
    .apb_paddr(apb_bus.paddr),
    .apb_pwdata(apb_bus.pwdata),
    .apb_prdata(apb_bus.prdata),
    .apb_pready(apb_bus.pready),
    .apb_pslverr(apb_bus.pslverr),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  fhr_scoreboard sb = new();
  fhr_apb apb;
  int seed = 1;
  int test_index = 0;
  real core_period = 0.964506;
  bit verdict_ready = 1'b0;

  // Clocks: at its nominal period core_clk is exactly three quarters of rx_fwd_clk, so it is
  // toggled on the ports' step grid below, which saves a quarter of the simulation's time steps
  bit core_on_grid = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_on_grid = (core_period > 0.96 && core_period < 0.969);
    if (!core_on_grid)
      forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #5.0 pclk = ~pclk;
  always #5.0 scan_clk = ~scan_clk;

  // PHY side of each port: clock and centre-aligned DDR data
  bit mute[PORTS];
  logic phy_clk[PORTS];
  logic [15:0] phy_data[PORTS];
  logic phy_start[PORTS];
  logic phy_valid[PORTS];
  bit phy_paired[PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    assign rx_fwd_clk[p] = phy_clk[p];
    assign rx_data[16*p +: 16] = phy_data[p];
    assign rx_start[p] = phy_start[p];
    assign rx_valid[p] = phy_valid[p];
  end

  // Port p's clock lags port 0's by p eighths of a period, and its data changes a quarter period
  // from each of its edges. All ports then share eight event times per period, which keeps the
  // simulation four times faster than free-running phases would.
  localparam int STEP_PS[8] = '{161, 161, 160, 161, 161, 160, 161, 161};

  // With +one_phase every forwarded clock runs in port 0's phase
  int port_lag[PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      port_lag[p] = $test$plusargs("one_phase") ? 0 : p;
      phy_clk[p] = 1'b0;
      phy_data[p] = '0;
      phy_start[p] = 1'b0;
      phy_valid[p] = 1'b0;
    end
    #0.05;
    forever
      for (int step = 0; step < 24; step++) begin
        if (core_on_grid && step % 3 == 1)
          core_clk = ~core_clk;
        for (int p = 0; p < PORTS; p++)
          case ((step - port_lag[p] + 8) % 8)
            0: phy_clk[p] = 1'b1;
            2: drive_half(p, 1'b0);
            4: phy_clk[p] = 1'b0;
            6: drive_half(p, 1'b1);
            default: ;
          endcase
        #(STEP_PS[step % 8] * 1ps);
      end
  end

  // In test mode the bench drives the port bus on scan_clk instead (scan_bursts)
  bit scan_drive = 1'b0;

  // Time of the last valid half driven on each port bus
  realtime last_valid_half[PORTS] = '{default: 0.0};

  // Halves are queued in pairs, so a pair starts only at a rising-edge half
  function automatic void drive_half(int p, bit rising);
    half_t h;
    if (scan_drive)
      return;
    if (mute[p] || sb.half_q[p].size() == 0 || (!rising && !phy_paired[p])) begin
      phy_data[p] = 16'($urandom);
      phy_start[p] = ($urandom_range(0, 15) == 0);
      phy_valid[p] = 1'b0;
      phy_paired[p] = 1'b0;
      return;
    end
    h = sb.half_q[p].pop_front();
    phy_paired[p] = rising;
    phy_data[p] = h.valid ? h.data : 16'($urandom);
    phy_start[p] = h.valid ? h.start : 1'b0;
    phy_valid[p] = h.valid;
    if (h.valid)
      last_valid_half[p] = $realtime;
    if (h.tag != 0)
      sb.handle_tag(p, h.tag, $realtime + 0.32);
  endfunction

  final begin
    if (verdict_ready && sb.errors == 0)
      $display("BENCH PASS");
    else if (verdict_ready)
      $display("BENCH FAIL (%0d errors)", sb.errors);
    else
      $display("BENCH FAIL (%0d errors, run not completed)", sb.errors);
  end

  // Stream monitor
  longint cycle = 0;
  bytes_t current;
  bit in_section = 1'b0;
  int current_port;
  logic [3:0] current_user;
  longint current_first;
  int current_slot;
  longint idle_within;
  longint idle_before;
  int registered_slot;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;
  logic [7:0] held_user;
  bit held = 1'b0;
  int tready_mode = 0;
  int tready_percent = 100;
  bit core_up = 1'b0;
  int core_low_cycles = 0;
  bit watch_armed = 1'b0;
  int watch_port;
  longint watch_cycle = -1;
  logic [3:0] watch_user;

  function automatic bit keep_ok(logic [31:0] keep, bit last);
    if (!last)
      return keep == '1;
    return keep != 0 && ((keep + 32'd1) & keep) == 0;
  endfunction

  always @(posedge core_clk) begin
    int s;
    logic [255:0] beat_data;
    cycle <= cycle + 1;

    // Slot due times as the registered time of day shows them
    s = sb.slot_of(tod);
    if (s != sb.due_last_slot) begin
      if (sb.due_last_slot >= 0 && sb.sdiff(s, sb.due_last_slot) > 0 && sb.sdiff(s, sb.due_last_slot) < 300)
        for (int k = 1; k <= sb.sdiff(s, sb.due_last_slot); k++)
          sb.due_cycle[sb.wrap16(sb.due_last_slot + k)] = cycle + 1;
      else
        sb.due_cycle[s] = cycle + 1;
      sb.due_last_slot = s;
    end

    if (!core_rst_n) begin
      core_low_cycles++;
      if (core_low_cycles > 4 && m_axis_tvalid === 1'b1)
        sb.fail("m_axis_tvalid high during core reset");
      in_section = 1'b0;
      current.delete();
      held = 1'b0;
    end else begin
      core_low_cycles = 0;
      if (core_up && $isunknown(m_axis_tvalid))
        sb.fail("m_axis_tvalid unknown");

      // Stream rules: held beat, keep shape, user bits
      if (held && !(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tkeep == held_keep
                    && m_axis_tlast == held_last && m_axis_tuser == held_user))
        sb.fail("stream beat changed while tvalid was high and tready low");
      if (m_axis_tvalid === 1'b1 && core_up) begin
        if ($isunknown({m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
          sb.fail("stream control unknown while tvalid is high");
        if (m_axis_tuser[7:5] != 0)
          sb.fail($sformatf("tuser %h: reserved bits set", m_axis_tuser));
        if (!keep_ok(m_axis_tkeep, m_axis_tlast))
          sb.fail($sformatf("tkeep %h on a beat with tlast %0d", m_axis_tkeep, m_axis_tlast));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        beat_data = sb.bank_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser[4]);
        if (!in_section) begin
          in_section = 1'b1;
          current_port = m_axis_tuser[2:0];
          current_user = m_axis_tuser[3:0];
          current_first = cycle - 1;
          current_slot = registered_slot;
          idle_within = 0;
          if (watch_armed && current_port == watch_port) begin
            watch_armed = 1'b0;
            watch_cycle = current_first;
            watch_user = current_user;
          end
        end else if (m_axis_tuser[3:0] != current_user) begin
          sb.fail($sformatf("tuser changed within a section: %h then %h", current_user, m_axis_tuser[3:0]));
        end
        for (int j = 0; j < 32; j++)
          if (m_axis_tkeep[j])
            current.push_back(beat_data[8*j +: 8]);
        if (m_axis_tlast) begin
          sb.section_out(current_port, current_user, current_first, cycle - 1, current_slot, current,
                         idle_within, idle_before);
          current.delete();
          in_section = 1'b0;
          idle_before = 0;
        end
      end else if (m_axis_tready && m_axis_tvalid !== 1'b1) begin
        if (in_section)
          idle_within++;
        else
          idle_before++;
      end
      held = (m_axis_tvalid === 1'b1 && !m_axis_tready);
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;
    end
    if (!m_axis_tready)
      sb.last_tready_low = cycle;

    registered_slot = sb.slot_of(tod);
    tod <= 64'(sb.tod_value($realtime));
    case (tready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= ($urandom_range(1, 100) <= tready_percent);
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // Control outputs must never be unknown once the resets have acted (checked in four states)
  always @(posedge pclk)
    if (presetn && core_up) begin
      if ($isunknown({apb_bus.pready, apb_bus.pslverr}))
        sb.fail("apb_pready or apb_pslverr unknown");
      if ($isunknown(scan_out))
        sb.fail("scan_out unknown");
    end

  task automatic wait_ports_idle(int limit_ns = 100000);
    int waited;
    waited = 0;
    for (int p = 0; p < PORTS; p++)
      while (sb.half_q[p].size() != 0) begin
        #50;
        waited += 50;
        if (waited > limit_ns) begin
          sb.fail("port queues did not drain");
          return;
        end
      end
    #20;
  endtask

  // Place a burst so that its last frame ends near a given time of day
  task automatic send_ending_at(int p, burst_c b, longint tod_target);
    real wait_ns;
    int halves;
    halves = 2;
    foreach (b.frames[i])
      halves += 4 + 2 * ((b.frames[i].payload.size() + 3) / 4);
    wait_ns = real'(tod_target - sb.tod_value($realtime)) - (sb.half_q[p].size() + halves) * HALF_NS;
    if (wait_ns > 0)
      #(wait_ns);
    sb.enqueue_burst(p, b, 4);
  endtask

  // Resets
  task automatic rx_reset(int p, real length_ns);
    mute[p] = 1'b1;
    sb.half_q[p].delete();
    phy_paired[p] = 1'b0;
    phy_valid[p] = 1'b0;
    sb.rx_reset_uncertain(p);
    rx_rst_n[p] = 1'b0;
    #(length_ns);
    rx_rst_n[p] = 1'b1;
    repeat (4) @(posedge rx_fwd_clk[p]);
    #0.1;
    mute[p] = 1'b0;
  endtask

  task automatic core_reset(real length_ns);
    core_up = 1'b0;
    core_rst_n = 1'b0;
    sb.scoreboard_core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // STATUS is read from the first cycle on: an access that the bridge still answers with
  // PSLVERR, or a read before the free maps are written, is followed by another after 40 ns.
  // The limit covers the 200 ns that the first read used to wait.
  task automatic wait_init_done(int limit = 42, real settle_ns = 0.0);
    logic [31:0] status;
    bit error;
    #(settle_ns);
    for (int i = 0; i < limit; i++) begin
      apb.access(1'b0, A_STATUS, 0, status, error);
      if (!error && status[25]) begin
        core_up = 1'b1;
        return;
      end
      #40;
    end
    sb.fail("STATUS.init_done never rose");
  endtask

  // Read STATUS until it shows the idle pool (all free pages and descriptors back in the free
  // maps and grant queues, buffer_empty and init_done), or until limit_ns have passed. A wait
  // that only needs the buffer's pages back ends here as soon as they are; the check that
  // follows it is unchanged.
  task automatic wait_pool_idle(real limit_ns);
    logic [31:0] status;
    bit error;
    realtime end_time;
    end_time = $realtime + limit_ns;
    while ($realtime + 100.0 < end_time) begin
      apb.access(1'b0, A_STATUS, 0, status, error);
      if (!error && status[10:0] == IDLE_FREE_PAGES && status[20:12] == IDLE_FREE_DESCS && status[24] && status[25])
        return;
    end
    if ($realtime < end_time)
      #(end_time - $realtime);
  endtask

  // The bridge serves accesses from the third pclk cycle after a reset ends
  task automatic bridge_ready();
    repeat (3) @(posedge pclk);
  endtask

  // Five edges of one port's clock give every port at least four after its rx reset
  task automatic unmute_ports();
    repeat (5) @(posedge rx_fwd_clk[0]);
    #0.1;
    for (int p = 0; p < PORTS; p++)
      mute[p] = 1'b0;
  endtask

  // The bridge still holds its reset copies for 2 pclk cycles after a reset ends
  task automatic first_access_after_reset(string which);
    logic [31:0] value;
    bit error;
    apb.access(1'b0, A_ID, 0, value, error);
    if (!error)
      sb.fail($sformatf("access in the first cycle after %s answered without PSLVERR (data %h)", which, value));
    repeat (5) @(posedge pclk);
  endtask

  // Registers start at random values in netlist runs, so the design's own assertions are
  // off until every reset has been held
  initial $assertoff;

  // Start of every run: all resets, then defaults. Without wait_core the run goes on once the
  // bridge serves accesses, and configure writes its settings while the top still sweeps the
  // wheel, then waits for init_done before it enables anything.
  task automatic power_up(bit wait_core = 1'b1);
    sb.clear_counters();
    sb.scoreboard_core_reset();
    for (int p = 0; p < PORTS; p++)
      mute[p] = 1'b1;
    #100;
    $asserton;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    unmute_ports();
    if (wait_core)
      wait_init_done();
    else
      bridge_ready();
  endtask

  task automatic configure(int shift, int grace_slots);
    if (shift != 8)
      apb.write(A_SLOT_SHIFT, shift);
    sb.slot_shift = shift;
    sb.due_cycle.delete();
    sb.due_last_slot = -1;
    if (grace_slots != 8)
      apb.write(A_GRACE, grace_slots);
    sb.grace = grace_slots;
    for (int p = 0; p < PORTS; p++) begin
      if (sb.hold[p] != 4)
        apb.write(part_addr(p, P_HOLD), sb.hold[p]);
      if (sb.budget[p] != 64)
        apb.write(part_addr(p, P_BUDGET), sb.budget[p]);
      if (sb.page_cap[p] != 96)
        apb.write(part_addr(p, P_PAGE_CAP), sb.page_cap[p]);
      if (sb.age_limit[p] != 32)
        apb.write(part_addr(p, P_AGE_LIMIT), sb.age_limit[p]);
      if (sb.quota[p] != 128)
        apb.write(A_QUOTA + 12'(4 * p), sb.quota[p]);
    end
    if (!core_up)
      wait_init_done();
    apb.write(A_CTRL, 1);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.write(part_addr(p, P_CTRL), 1);
      sb.port_on[p] = 1'b1;
    end
    apb.chain_end();
  endtask

  // Wait until every section that may still leave has had its slot
  task automatic drain(int extra_slots = 3, int limit_ns = 60000);
    int waited;
    bit pending;
    waited = 0;
    forever begin
      pending = 1'b0;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < sb.expected[p].size(); i++)
          if (sb.sdiff(sb.slot_now(), sb.expected[p][i].r_hi + extra_slots) <= 0)
            pending = 1'b1;
      if (!pending && !in_section)
        break;
      #50;
      waited += 50;
      if (waited > limit_ns) begin
        sb.fail("sections still pending after the drain time");
        break;
      end
    end
    repeat (50) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < sb.expected[p].size(); i++) begin
        section_c s;
        s = sb.expected[p][i];
        if (s.fate == MUST) begin
          sb.fail($sformatf("section %0d (port %0d, flow %h, seq %0d, %0d bytes, release slot %0d..%0d) never released",
                         s.id, p, s.pc_id, s.seq, s.data.size(), s.r_lo, s.r_hi));
          sb.lost_words += (s.data.size() + 3) / 4;
        end
        s.dropped = 1'b1;
      end
      sb.expected[p].delete();
    end
  endtask

  // End of a run: partition counters while the buffer drains, then the top and the pool. A
  // port's counters are final once the partition has processed its last words, which it has
  // PORT_SETTLE_NS after the last valid half on its bus: each port's reads wait for that time,
  // taken from its own last word rather than from the last port's queue emptying.
  localparam real PORT_SETTLE_NS = 420.0;

  task automatic finish_checks(bit rotate = 1'b0, bit overflow = 1'b0, bit all_counters = 1'b0);
    wait_ports_idle();
    for (int p = 0; p < PORTS; p++)
      apb.ready_at[p] = last_valid_half[p] + PORT_SETTLE_NS;
    apb.check_port_counters(all_counters, rotate ? seed + test_index : -1, overflow);
    drain();
    apb.check_top_counters();
  endtask

  task automatic finish_run();
    verdict_ready = 1'b1;
    $finish;
  endtask

  task automatic set_defaults();
    for (int p = 0; p < PORTS; p++) begin
      sb.hold[p] = 4;
      sb.budget[p] = 64;
      sb.page_cap[p] = 96;
      sb.age_limit[p] = 32;
      sb.quota[p] = 128;
    end
  endtask

  // Watchdog
  real watchdog_ns = 80000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #1;
    #(watchdog_ns);
    sb.fail("watchdog: the run did not finish");
    $finish;
  end

  task automatic wait_slots(int slots);
    int start;
    start = sb.slot_now();
    while (sb.sdiff(sb.slot_now(), start) < slots)
      #10;
  endtask

  // Workload: all ports at line rate, short and long sections, bursts cut across sites
  task automatic test_workload();
    realtime phase_start;
    real duration;
    duration = 2600.0;
    void'($value$plusargs("duration_ns=%f", duration));
    set_defaults();
    for (int p = 0; p < PORTS; p++) begin
      sb.budget[p] = 300;
      sb.age_limit[p] = 64;
    end

    // The APB reads before the traffic take random data, so the run keeps its start after
    // init_done and with it the traffic that its figures were measured on
    power_up();
    configure(7, 8);
    sb.measure = 1'b1;

    // A mix with bursts cut across sites, then short sections alone
    for (int p = 0; p < PORTS; p++) begin
      sb.profile_short_percent = 40;
      sb.profile_fragment_percent = 25;
      sb.generate_traffic(p, duration);
      sb.profile_short_percent = 100;
      sb.profile_fragment_percent = 0;
      sb.generate_traffic(p, duration / 2);
    end

    // Bank bit errors in the words of these sections
    sb.plan_bank_errors();
    finish_checks(1'b1, 1'b1);
    if (sb.latency_samples == 0)
      sb.fail("no slot start could be attributed, so release latency was not measured");
    $display("FIGURE lost_words %0d", sb.lost_words);
    $display("FIGURE release_stall_cycles %0d", sb.stall_cycles);
    $display("FIGURE release_latency_cycles %0d", sb.latency_max > sb.latency_bound_max ? sb.latency_max : sb.latency_bound_max);
    $display("workload: bank errors as read %0d single, %0d double; in stored words %0d single, %0d double; ECC_CORR %0d, ECC_UNCORR %0d",
             sb.flips_planned[0][0], sb.flips_planned[0][1], sb.flips_planned[1][0], sb.flips_planned[1][1],
             sb.ecc_corrected, sb.ecc_uncorrectable);
    $display("workload: %0d sections released, %0d bursts, %0d latency samples, stalls %0d within sections and %0d in %0d gaps (longest %0d) between sections of one slot, %0d idle cycles between sections of unknown slots",
             sb.released_total, sb.burst_count, sb.latency_samples, sb.stall_within, sb.stall_cycles - sb.stall_within,
             sb.stall_gaps, sb.stall_gap_max, sb.unclassified_idle);

    phase_start = $realtime;
    equal_rounds();
    $display("workload: rounds of equal traffic on every port took %0.2f us", ($realtime - phase_start) / 1000.0);
    phase_start = $realtime;
    buffer_shortage();
    $display("workload: line rate with the descriptor pool run out took %0.2f us", ($realtime - phase_start) / 1000.0);
  endtask

  // The same traffic on every port at the same time, at about 80% of line rate: every round,
  // a burst of a whole 286-byte frame, a whole 1,987-byte frame and the first fragments of 886, 15
  // and 7 bytes of 900-, 200- and 150-byte frames, and right behind it a burst that closes those
  // three. While a 2 KB section streams, six or seven ports need one bank in the same cycles. No
  // word may be lost. The forwarded clocks run in one phase from here on, and the phase starts
  // at 13 us (+equal_phase_ns) on every seed. +equal_rounds and +equal_period_ns set the rounds
  // and their spacing.
  localparam real EQUAL_EDGE_NS = 22528.037;
  localparam real EQUAL_GRID_NS = 3.858;
  localparam real EQUAL_START_NS = 66.963;

  task automatic equal_rounds();
    real equal_phase_ns = 13000.0;
    int previous_slot;
    real grid_offset;
    int rounds;
    real period;
    realtime round_start;
    int lengths[5] = '{282, 1983, 896, 196, 146};
    int first_bytes[3] = '{886, 15, 7};
    section_c list[5];
    burst_c opening;
    burst_c closing;
    logic [31:0] value;
    rounds = 6;
    period = 1500.0;
    void'($value$plusargs("equal_rounds=%d", rounds));
    void'($value$plusargs("equal_period_ns=%f", period));
    void'($value$plusargs("equal_phase_ns=%f", equal_phase_ns));
    // The phase starts at one time on every seed, so that from its core reset on the design
    // meets the same cycles whatever the data
    wait_ports_idle();
    if ($realtime > equal_phase_ns)
      sb.fail($sformatf("bench: the rounds of equal traffic start at %0.1f ns, after %0.1f ns", $realtime,
                        equal_phase_ns));
    #(equal_phase_ns - $realtime);

    // Every forwarded clock moves to port 0's phase while the ports and the core are in reset
    for (int p = 0; p < PORTS; p++) begin
      mute[p] = 1'b1;
      phy_paired[p] = 1'b0;
      phy_valid[p] = 1'b0;
    end
    rx_rst_n = '0;
    fork
      core_reset(100.0);
      begin
        #20;
        for (int p = 0; p < PORTS; p++)
          port_lag[p] = 0;
      end
    join
    rx_rst_n = '1;
    unmute_ports();
    wait_init_done();
    set_defaults();
    configure(8, 63);

    // Round 0 starts 67 ns after the core_clk edge that first sees a new slot, and that edge must
    // hold one place in the 24-step clock grid. The rounds then meet the slots and the clocks
    // cycle for cycle alike on every seed, because their timing does not depend on the data.
    previous_slot = sb.slot_now();
    forever begin
      @(posedge core_clk);
      if (sb.slot_now() == previous_slot)
        continue;
      previous_slot = sb.slot_now();
      grid_offset = ($realtime - EQUAL_EDGE_NS) / EQUAL_GRID_NS;
      grid_offset = (grid_offset - $floor(grid_offset + 0.5)) * EQUAL_GRID_NS;
      if (grid_offset > -0.05 && grid_offset < 0.05)
        break;
    end
    #(EQUAL_START_NS);
    for (int r = 0; r < rounds; r++) begin
      round_start = $realtime;
      $display("equal_rounds: round %0d at %0.1f ns, %0d ns into slot %0d", r, round_start,
               sb.tod_value($realtime) - sb.slot_start_tod(sb.slot_now()), sb.slot_now());
      for (int p = 0; p < PORTS; p++) begin
        foreach (list[i])
          list[i] = sb.good(p, lengths[i], i);
        opening = sb.new_burst(p, 5);
        closing = sb.new_burst(p, 6);
        for (int i = 0; i < 2; i++)
          opening.frames.push_back(sb.whole(list[i], sb.xgem_id(p, 5)));
        for (int i = 2; i < 5; i++) begin
          opening.frames.push_back(sb.fragment_of(list[i], sb.xgem_id(p, 4 + i), 0, first_bytes[i - 2], 1'b0));
          closing.frames.push_back(sb.fragment_of(list[i], sb.xgem_id(p, 4 + i), first_bytes[i - 2],
                                                  list[i].frame.size() - first_bytes[i - 2], 1'b1));
        end
        sb.enqueue_burst(p, opening);
        sb.enqueue_burst(p, closing);
      end
      #(round_start + period - $realtime);
    end
    wait_ports_idle();
    #(PORT_SETTLE_NS);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      foreach (phase_counter_list[k]) begin
        apb.read(part_addr(p, P_COUNTERS + 4 * phase_counter_list[k]), value);
        if (value != 0)
          sb.fail($sformatf("port %0d %s = %0d in rounds of equal traffic on every port", p,
                            counter_name(phase_counter_list[k]), value));
      end
    apb.chain_end();
  endtask

  // Line rate with more short sections held than the descriptor pool holds: 1,024 ns slots with
  // HOLD 2, every port at line rate for 2.5 us in bursts of about 350 to 1,050 words back to
  // back, whole and fragmented frames of 60 to 204 bytes. Any of these sections may be given up for buffer, but no
  // word may be lost and every frame must still be delineated and checked, so a frame on every
  // port after the traffic must leave. +buffer_shortage_ns sets the traffic's length.
  // The traffic runs on flows 14 to 19 only, each opened by one released frame beforehand, so
  // that the gap mark of every section behind a given-up one is checked and the flow table's
  // upper entries meet the drops too. Between the traffic's four parts every port sends one
  // short frame of each of flows 0 to 13 in one burst, in an order that turns from burst to
  // burst and port to port. Flows 0 to 13 then also meet drops, both their own and other
  // flows', with their marks checked exactly.
  localparam int SHORTAGE_FLOW_FIRST = 14;
  localparam int SHORTAGE_FLOWS = 6;
  localparam int SHORTAGE_PARTS = 4;

  task automatic buffer_shortage();
    real duration;
    logic [31:0] value;
    section_c after[$];
    section_c opening[$];
    int first_section;
    int marked[PORTS];
    int marked_total;
    duration = 2500.0;
    void'($value$plusargs("buffer_shortage_ns=%f", duration));
    sb.measure = 1'b0;
    for (int p = 0; p < PORTS; p++)
      sb.age_limit[p] = 2000;
    slot_settings(10, 2, 63, 3000);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      apb.write(part_addr(p, P_AGE_LIMIT), sb.age_limit[p]);
    apb.chain_end();

    // One frame each of flows 5 to 19, so that each port's flow table holds 20 flows, in order
    for (int p = 0; p < PORTS; p++) begin
      opening.delete();
      for (int flow = 5; flow < SHORTAGE_FLOW_FIRST + SHORTAGE_FLOWS; flow++)
        opening.push_back(sb.good(p, 60, flow));
      sb.enqueue_burst(p, sb.single_frames(p, 0, opening));
    end
    wait_ports_idle();
    first_section = sb.sections.size();

    sb.profile_short_percent = 50;
    sb.profile_long_max = 204;
    sb.profile_jumbo_percent = 0;
    sb.profile_fragment_percent = 25;
    sb.profile_cross_percent = 40;
    sb.profile_burst_bytes = 2800;
    sb.profile_flow_first = SHORTAGE_FLOW_FIRST;
    sb.profile_flows = SHORTAGE_FLOWS;
    sb.buffer_risk = 1'b1;
    for (int p = 0; p < PORTS; p++)
      for (int part = 0; part < SHORTAGE_PARTS; part++) begin
        sb.generate_traffic(p, duration / SHORTAGE_PARTS);
        if (part == SHORTAGE_PARTS - 1)
          break;
        opening.delete();
        for (int k = 0; k < SHORTAGE_FLOW_FIRST; k++)
          opening.push_back(sb.good(p, 60, (k + 4 * part + p) % SHORTAGE_FLOW_FIRST));
        sb.enqueue_burst(p, sb.single_frames(p, 0, opening));
      end
    wait_ports_idle();
    sb.buffer_risk = 1'b0;
    sb.profile_flow_first = 0;
    sb.profile_flows = 8;
    for (int p = 0; p < PORTS; p++) begin
      after.push_back(sb.good(p, 100, 0));
      sb.enqueue_burst(p, sb.single_frames(p, 0, '{after[p]}));
    end
    wait_ports_idle();
    #(PORT_SETTLE_NS);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      foreach (phase_counter_list[k]) begin
        apb.read(part_addr(p, P_COUNTERS + 4 * phase_counter_list[k]), value);
        if (value != 0)
          sb.fail($sformatf("port %0d %s = %0d with the descriptor pool run out", p,
                            counter_name(phase_counter_list[k]), value));
      end
    apb.chain_end();

    // Counters while the buffer drains, then the top and the pool. With 1,024 ns slots the drain
    // waits one slot past the last release slot, not three.
    for (int p = 0; p < PORTS; p++)
      apb.ready_at[p] = last_valid_half[p] + PORT_SETTLE_NS;
    apb.check_port_counters(1'b0, -1, 1'b1);
    drain(1);
    apb.check_top_counters();
    foreach (after[p])
      if (!after[p].released)
        sb.fail($sformatf("section %0d (port %0d) after the traffic that ran the descriptor pool out never left",
                          after[p].id, p));

    // Marked sections, each behind a section of its flow that was given up
    marked_total = 0;
    for (int i = first_section; i < sb.sections.size(); i++)
      if (sb.sections[i].released && sb.sections[i].marked) begin
        marked[sb.sections[i].port]++;
        marked_total++;
      end
    $display("workload: marked sections with the descriptor pool run out, ports 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
             marked[0], marked[1], marked[2], marked[3], marked[4], marked[5], marked[6], marked[7]);
    if (marked_total == 0)
      sb.fail("no section was marked with the descriptor pool run out, so no mark behind a given-up section was checked");
  endtask

  // Frames that a case needs late must be certain to be late at the partition, or the case did
  // not arise. The wait before their last fragments takes BUDGET - HOLD + 2 slot starts, so at
  // least BUDGET - HOLD + 1 slots lie between the latest slot that a first fragment can have met
  // and the earliest that a frame end can meet.
  localparam int LATE_MARGIN_SLOTS = 2;
  section_c late_context_list[$];

  function automatic void check_certain_late(section_c list[$], string what);
    int uncertain;
    uncertain = 0;
    foreach (list[i])
      if (!list[i].ended || list[i].outcome_mask != (1 << OUT_LATE))
        uncertain++;
    if (uncertain != 0)
      sb.fail($sformatf("%0d of the %0d %s are not certain to be late, so the case did not arise", uncertain,
                        list.size(), what));
  endfunction

  // Every context of every port open at once, then each frame ends more than BUDGET slots after
  // its first fragment, so that all of them must be dropped late. The runs that call this keep
  // BUDGET small. One first fragment more finds no context.
  task automatic late_contexts();
    burst_c b;
    section_c open_list[PORTS][$];
    section_c s;
    for (int p = 0; p < PORTS; p++) begin
      b = sb.new_burst(p, 6);
      for (int i = 0; i <= CONTEXTS; i++) begin
        s = sb.good(p, 100, i % 8);
        open_list[p].push_back(s);
        b.frames.push_back(sb.fragment_of(s, 16'(~((i + 1) * 'h9E37)), 0, 20, 1'b0));
      end
      sb.enqueue_burst(p, b);
      sb.count(p, C_CONTEXT_FULL, 1'b1);
    end
    wait_ports_idle();
    wait_slots(sb.budget[0] - sb.hold[0] + LATE_MARGIN_SLOTS);
    for (int p = 0; p < PORTS; p++) begin
      b = sb.new_burst(p, 7);
      for (int i = 0; i < CONTEXTS; i++) begin
        s = open_list[p][i];
        late_context_list.push_back(s);
        b.frames.push_back(sb.fragment_of(s, 16'(~((i + 1) * 'h9E37)), 20, s.frame.size() - 20, 1'b1));
      end
      sb.enqueue_burst(p, b);
    end
  endtask

  // Errors: header and trailer checks, frame checks, key index, runts and long frames
  task automatic test_errors();
    realtime phase_start;
    burst_c b;
    section_c s;
    section_c list[$];
    burst_c second_burst;
    logic [31:0] overflow_before[PORTS];
    logic [31:0] overflow_now[PORTS];
    logic [31:0] bursts_before[PORTS];
    int credit_sections;
    credit_sections = 13;
    for (int p = 0; p < PORTS; p++)
      sb.budget[p] = 10;
    power_up(1'b0);
    configure(8, 8);
    tready_mode = 1;
    tready_percent = 80;

    // With BUDGET at 10 and slot time bits 15:13 at 0b100, every context of every port takes a
    // late frame
    late_contexts();

    // Port 0: burst header HEC error between good bursts
    b = sb.single_frames(0, 0, '{sb.good(0, 200, 0), sb.good(0, 64, 1)});
    sb.enqueue_burst(0, b);
    b = sb.single_frames(0, 1, '{sb.good(0, 300, 0), sb.good(0, 70, 1)});
    b.header_bad = 1'b1;
    foreach (b.frames[i]) sb.sections[b.frames[i].end_of].fault_mask = 1 << OUT_UNCOUNTED;
    sb.enqueue_burst(0, b);
    sb.enqueue_burst(0, sb.single_frames(0, 2, '{sb.good(0, 90, 0), sb.good(0, 120, 1)}));

    // Port 1: XGEM header HEC error discards the rest of its burst
    b = sb.single_frames(1, 0, '{sb.good(1, 100, 0), sb.good(1, 100, 1), sb.good(1, 500, 2), sb.good(1, 80, 0)});
    b.frames[2].hec_bad = 1'b1;
    sb.sections[b.frames[2].end_of].fault_mask = 1 << OUT_UNCOUNTED;
    sb.sections[b.frames[3].end_of].fault_mask = 1 << OUT_UNCOUNTED;
    sb.enqueue_burst(1, b);
    sb.enqueue_burst(1, sb.single_frames(1, 1, '{sb.good(1, 100, 0), sb.good(1, 100, 1), sb.good(1, 100, 2)}));

    // Port 2: BIP error and FCS errors
    b = sb.single_frames(2, 0, '{sb.good(2, 150, 0), sb.good(2, 1500, 1)});
    b.bip_bad = 1'b1;
    sb.enqueue_burst(2, b);
    list = '{sb.good(2, 200, 0), sb.good(2, 61, 1), sb.good(2, 900, 2), sb.good(2, 100, 0)};
    sb.corrupt_fcs(list[0]);
    sb.corrupt_fcs(list[2]);
    sb.enqueue_burst(2, sb.single_frames(2, 1, list));
    b = sb.new_burst(2, 2);
    s = sb.good(2, 700, 1);
    sb.corrupt_fcs(s);
    sb.add_fragments(b, s, sb.xgem_id(2, 2), 3);
    b.frames.push_back(sb.whole(sb.good(2, 80, 2), sb.xgem_id(2, 3)));
    sb.enqueue_burst(2, b);
    sb.enqueue_burst(2, sb.single_frames(2, 1, '{sb.good(2, 100, 1), sb.good(2, 100, 0)}));

    // Port 3: EtherType, message type and eCPRI fragmentation
    list = '{sb.bad_type(3, 0, 16'h0800, 0, 8'h80, 1'b0), sb.good(3, 100, 0),
             sb.bad_type(3, 1, 16'hAEFE, 2, 8'h80, 1'b0), sb.good(3, 100, 1),
             sb.bad_type(3, 2, 16'hAEFE, 0, 8'h00, 1'b1), sb.good(3, 100, 2, 1'b1),
             sb.bad_type(3, 0, 16'h0800, 0, 8'h80, 1'b1), sb.good(3, 100, 0, 1'b1)};
    sb.enqueue_burst(3, sb.single_frames(3, 0, list));
    s = sb.good(3, 100, 1);
    s.data = make_section(100, s.pc_id, s.seq, 1'b0, 16'hAEFE, 8'h20);
    s.frame = make_frame(s.data);
    s.fault_mask = 1 << OUT_ANY_DROP;
    sb.enqueue_burst(3, sb.single_frames(3, 1, '{s, sb.good(3, 100, 1)}));

    // Port 4: key index other than zero
    b = sb.single_frames(4, 0, '{sb.good(4, 100, 0), sb.good(4, 100, 1), sb.good(4, 100, 2), sb.good(4, 100, 0),
                              sb.good(4, 100, 1)});
    for (int i = 1; i <= 3; i++) begin
      b.frames[i].key_index = i;
      sb.sections[b.frames[i].end_of].fault_mask = 1 << OUT_TYPE;
    end
    sb.enqueue_burst(4, b);
    sb.enqueue_burst(4, sb.single_frames(4, 1, '{sb.good(4, 100, 0), sb.good(4, 100, 1), sb.good(4, 100, 2)}));

    // Port 5: runts, the shortest and longest sections, too long
    list = '{sb.good(5, 60, 0), sb.good(5, 59, 1), sb.good(5, 40, 1), sb.good(5, 2048, 2), sb.good(5, 2049, 0),
             sb.good(5, 61, 0), sb.good(5, 2300, 1), sb.good(5, 61, 1)};
    foreach (list[i])
      if (list[i].data.size() < MIN_SECTION || list[i].data.size() > MAX_SECTION)
        list[i].fault_mask = 1 << OUT_LONG;
    sb.enqueue_burst(5, sb.single_frames(5, 0, list));
    sb.enqueue_burst(5, sb.single_frames(5, 1, '{sb.good(5, 100, 2), sb.good(5, 100, 0), sb.good(5, 100, 1)}));

    // Port 6: payload runs past the burst end
    b = sb.single_frames(6, 0, '{sb.good(6, 100, 0), sb.good(6, 300, 1)});
    b.cut_words = 3;
    sb.enqueue_burst(6, b);
    sb.enqueue_burst(6, sb.single_frames(6, 1, '{sb.good(6, 100, 1), sb.good(6, 100, 0)}));
    b = sb.new_burst(6, 2);
    s = sb.good(6, 1200, 2);
    sb.add_fragments(b, s, sb.xgem_id(6, 2), 2);
    b.cut_words = 20;
    sb.enqueue_burst(6, b);
    sb.enqueue_burst(6, sb.single_frames(6, 1, '{sb.good(6, 100, 2), sb.good(6, 100, 1)}));

    // Port 7: idle frames, tagged frames and everything mixed
    b = sb.new_burst(7, 0);
    b.frames.push_back(sb.idle_frame());
    b.frames.push_back(sb.whole(sb.good(7, 333, 0, 1'b1), sb.xgem_id(7, 0)));
    b.frames.push_back(sb.idle_frame());
    s = sb.good(7, 100, 1);
    sb.corrupt_fcs(s);
    b.frames.push_back(sb.whole(s, sb.xgem_id(7, 0)));
    b.frames.push_back(sb.whole(sb.good(7, 100, 1, 1'b1), sb.xgem_id(7, 0)));
    b.frames.push_back(sb.whole(sb.bad_type(7, 2, 16'h88F7, 0, 8'h80, 1'b0), sb.xgem_id(7, 0)));
    b.frames.push_back(sb.whole(sb.good(7, 100, 2), sb.xgem_id(7, 0)));
    b.frames.push_back(sb.idle_frame());
    sb.enqueue_burst(7, b);
    for (int i = 0; i < 4; i++) begin
      b = sb.single_frames(7, 1 + i % 2, '{sb.good(7, $urandom_range(60, 600), i % 3), sb.good(7, 64, 2)});
      b.falling = i[0];
      sb.enqueue_burst(7, b);
    end

    // Every port: the middle fragment of a frame runs into the trailer, so its context ends
    // bad. A whole frame and a frame in three fragments follow on the same PORT_ID, and must
    // find no context left open.
    for (int p = 0; p < PORTS; p++) begin
      s = sb.good(p, 800, 0);
      b = sb.new_burst(p, 4);
      b.frames.push_back(sb.fragment_of(s, sb.xgem_id(p, 4), 0, 300, 1'b0));
      sb.enqueue_burst(p, b);
      b = sb.new_burst(p, 4);
      b.frames.push_back(sb.fragment_of(s, sb.xgem_id(p, 4), 300, 300, 1'b0));
      b.cut_words = 12;
      sb.enqueue_burst(p, b);
      b = sb.new_burst(p, 4);
      b.frames.push_back(sb.whole(sb.good(p, 100, 1), sb.xgem_id(p, 4)));
      sb.add_fragments(b, sb.good(p, 400, 2), sb.xgem_id(p, 4), 3);
      sb.enqueue_burst(p, b);
    end

    // Every port: with QUOTA at 1 a port gets no page past the eight in its grant queue, so from
    // the fifth frame of a burst on every frame of two pages or more must be given up whole,
    // counted in BUFFER_DROP, while the port takes every word. The last of them waits for its
    // second page with the receive FIFO below its mark until a second burst arrives four idle
    // halves later. That burst must be taken and counted, and its one-page frames may each get a
    // page or be given up.
    wait_ports_idle();
    check_certain_late(late_context_list, "frames on every context");
    #500;
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      apb.write(A_QUOTA + 12'(4 * p), 1);
    apb.chain_end();
    for (int p = 0; p < PORTS; p++) begin
      list = '{sb.good(p, 200, 0), sb.good(p, 200, 1), sb.good(p, 200, 2), sb.good(p, 200, 0),
               sb.good(p, 1000, 1), sb.good(p, 300, 2), sb.good(p, 300, 0), sb.good(p, 300, 1)};
      for (int i = 4; i < list.size(); i++)
        list[i].fault_mask = 1 << OUT_BUFFER;
      sb.enqueue_burst(p, sb.single_frames(p, 2, list), 4);
      second_burst = sb.single_frames(p, 1, '{sb.good(p, 120, 0), sb.good(p, 64, 1)});
      foreach (second_burst.frames[i]) begin
        sb.sections[second_burst.frames[i].end_of].fault_mask = (1 << OUT_COMMIT) | (1 << OUT_BUFFER);
        sb.buffer_sections[p]++;
      end
      sb.enqueue_burst(p, second_burst);
    end
    wait_ports_idle();
    #100;
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      apb.write(A_QUOTA + 12'(4 * p), 128);
    apb.chain_end();
    #300;

    // Later bursts are whole, and each flow that lost a section is marked on its next one
    for (int p = 0; p < PORTS; p++) begin
      sb.enqueue_burst(p, sb.single_frames(p, 3, '{sb.good(p, 100, 0), sb.good(p, 700, 1), sb.good(p, 100, 2)}));
      sb.enqueue_burst(p, sb.single_frames(p, 0, '{sb.good(p, 100, 1), sb.good(p, 100, 0)}));
    end

    // Every port: seven late sections of 1,921 to 2,048 bytes closed in one burst of 12-byte
    // XGEM frames, all eight ports at once, with four short frames behind them. Each drop writes
    // D1 and sends one FREE of D0 for the top's reclaim set, and the short frames must arrive
    // whole, and RX_OVERFLOW must not move.
    wait_ports_idle();
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      apb.read(part_addr(p, P_COUNTERS + 4 * C_RX_OVERFLOW), overflow_before[p]);
    for (int p = 0; p < PORTS; p++) begin
      apb.write(part_addr(p, P_PAGE_CAP), 1024);
      sb.page_cap[p] = 1024;
    end
    apb.chain_end();
    late_long_sections(PORTS, 7, 1921, MAX_SECTION, 4);

    // Every port: thirteen late sections of 1,025 to 1,152 bytes (9 pages, D0 written) closed
    // the same way, with one short frame behind them. Each drop sends a FREE of D0, and the
    // reclaim set marks one D0 a cycle for the block, so these FREEs hold the link FIFO heads
    // while the short frames' words use up every port's credits. A partition that sends past
    // its credits then meets the link_rx assertion and loses messages. +credit_sections sets the
    // sections a port.
    wait_ports_idle();
    void'($value$plusargs("credit_sections=%d", credit_sections));
    late_long_sections(PORTS, credit_sections, 1025, 1152, 1);

    // Every port: words lost in the receive FIFO behind late short sections, counted
    // (Overflow behind late short sections, below)
    wait_ports_idle();
    #(PORT_SETTLE_NS);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.read(part_addr(p, P_COUNTERS + 4 * C_RX_OVERFLOW), overflow_now[p]);
      apb.read(part_addr(p, P_COUNTERS + 4 * C_BURSTS), bursts_before[p]);
    end
    apb.chain_end();
    for (int p = 0; p < PORTS; p++)
      if (overflow_now[p] != overflow_before[p])
        sb.fail($sformatf("errors: port %0d lost %0d words behind the late long sections (RX_OVERFLOW %0d, was %0d)",
                          p, overflow_now[p] - overflow_before[p], overflow_now[p], overflow_before[p]));
    overflow_behind_late_sections();

    wait_ports_idle();
    tready_mode = 0;
    finish_checks(1'b1, 1'b0, 1'b1);
    overflow_count_check(overflow_now, bursts_before);
    drop_summary();
    phase_start = $realtime;
    quota_held_by_contexts();
    $display("errors: a frame waiting for a page that the quota holds took %0.2f us", ($realtime - phase_start) / 1000.0);
    age_behind_wait();
    lone_wait();
    last_close_returns();
  endtask

  // Late short sections closed on every port at once, with one short frame behind them and a
  // train of one-word bursts behind that. The short frame's WRITEs wait for credits behind the
  // page FREEs, so the receive FIFO stops with that frame at its head and fills with the
  // train. Fewer than 32 words of the closing burst follow the frame's first word, so every word
  // lost is a whole burst of the train, and the words lost on a port are the bursts sent less
  // the rise of BURSTS. +overflow_sections and +overflow_train change the late sections a port
  // and the bursts of the train.
  int overflow_sections = 8;
  int overflow_train = 64;
  int overflow_bursts_sent[PORTS];
  section_c overflow_next_list[$];

  task automatic overflow_behind_late_sections();
    section_c s;
    void'($value$plusargs("overflow_sections=%d", overflow_sections));
    void'($value$plusargs("overflow_train=%d", overflow_train));
    late_long_sections(PORTS, overflow_sections, 257, 512, 1);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < overflow_train; i++)
        sb.push_word(p, burst_header(16 * p + 7, $urandom_range(0, 511)), 1'b1, 0, 0);
      sb.count(p, C_BURSTS, 1'b0, overflow_train);
      sb.count(p, C_RX_OVERFLOW, 1'b0, overflow_train);
      overflow_bursts_sent[p] = overflow_sections + 1 + overflow_train + 1;
    end

    // Next burst, once every FREE has had its turn at the page map
    wait_ports_idle();
    #(PORT_SETTLE_NS);
    for (int p = 0; p < PORTS; p++) begin
      s = sb.good(p, $urandom_range(60, 300), 3);
      overflow_next_list.push_back(s);
      sb.enqueue_burst(p, sb.single_frames(p, 3, '{s}));
    end
  endtask

  // RX_OVERFLOW of every port against the train's bursts that BURSTS did not count
  task automatic overflow_count_check(logic [31:0] overflow_before[PORTS], logic [31:0] bursts_before[PORTS]);
    int taken;
    int lost;
    int counted;
    string line;
    line = "errors: words lost behind late short sections, ports 0 to 7:";
    for (int p = 0; p < PORTS; p++) begin
      taken = int'(apb.counter_value[p][C_BURSTS] - bursts_before[p]);
      lost = overflow_bursts_sent[p] - taken;
      counted = int'(apb.counter_value[p][C_RX_OVERFLOW] - overflow_before[p]);
      line = {line, $sformatf(" %0d", counted)};
      if (counted != lost)
        sb.fail($sformatf("port %0d took %0d of %0d bursts behind the late short sections, so it lost %0d words, and RX_OVERFLOW rose by %0d",
                          p, taken, overflow_bursts_sent[p], lost, counted));
      else if (lost == 0 && $test$plusargs("overflow_required"))
        sb.fail($sformatf("port %0d lost no word behind the late short sections, so its count was not tested", p));
    end
    $display("%s", line);
    foreach (overflow_next_list[i])
      if (!overflow_next_list[i].released)
        sb.fail($sformatf("port %0d's next burst after the lost words did not arrive whole", overflow_next_list[i].port));
  endtask

  // Counters of one port against the scoreboard's ranges
  task automatic check_counters_of(int p, int list[$], string label);
    logic [31:0] value;
    apb.chain_begin();
    foreach (list[i]) begin
      apb.read(part_addr(p, P_COUNTERS + 4 * list[i]), value);
      if (int'(value) < sb.counter_lo[p][list[i]] || int'(value) > sb.counter_hi[p][list[i]])
        sb.fail($sformatf("%s: port %0d %s = %0d, expected %0d..%0d", label, p, counter_name(list[i]), value,
                          sb.counter_lo[p][list[i]], sb.counter_hi[p][list[i]]));
    end
    apb.chain_end();
  endtask

  // A port whose open contexts and a frame in progress hold its whole QUOTA. With QUOTA 32 and
  // AGE_LIMIT 8, port 0 takes one burst of two first fragments of 1,900 bytes (15 pages each) and
  // a whole 700-byte frame, which then waits for a page that the quota never grants while the
  // receive FIFO fills. That frame must be given up whole, both contexts must age out, and two
  // later frames of the same flow must stream, the first of them marked. AGE_LIMIT stays above
  // the burst's 6 slots, so that no context ages out before the frame waits, and the later
  // frames come 7 and 10 slots after the burst, once both contexts have aged out.
  task automatic quota_held_by_contexts();
    int p;
    section_c open_list[2];
    section_c waiting;
    section_c later[$];
    burst_c b;
    logic [31:0] released;
    p = 0;
    wait_ports_idle();
    apb.chain_begin();
    apb.write(A_QUOTA, 32);
    apb.write(part_addr(p, P_AGE_LIMIT), 8);
    apb.chain_end();
    sb.quota[p] = 32;
    sb.age_limit[p] = 8;
    for (int i = 0; i < 2; i++)
      open_list[i] = sb.good(p, 1946, i);
    waiting = sb.good(p, 696, 2);
    waiting.fault_mask = 1 << OUT_BUFFER;
    b = sb.new_burst(p, 5);
    for (int i = 0; i < 2; i++)
      b.frames.push_back(sb.fragment_of(open_list[i], 'h1300 + i, 0, 1900, 1'b0));
    b.frames.push_back(sb.whole(waiting, 'h1302));
    sb.enqueue_burst(p, b);
    sb.count(p, C_AGE_OUTS, 1'b1, 2);
    wait_ports_idle();
    for (int k = 0; k < 2; k++) begin
      wait_slots(k == 0 ? 7 : 3);
      later.push_back(sb.good(p, 96, 2));
      sb.enqueue_burst(p, sb.single_frames(p, 5, '{later[k]}));
    end
    wait_ports_idle();
    #(PORT_SETTLE_NS);
    check_counters_of(p, '{C_RX_OVERFLOW, C_AGE_OUTS, C_FRAMES_OK, C_SEQ_GAPS, C_BUFFER_DROP}, "errors, quota held by contexts");
    drain();
    apb.read(A_RELEASED, released);
    if (released != sb.released_count)
      sb.fail($sformatf("RELEASED = %0d, the stream carried %0d sections", released, sb.released_count));
    apb.check_pool();
    foreach (later[k])
      if (!later[k].released)
        sb.fail($sformatf("section %0d (port %0d), %0d slots after the burst whose frame waited for a page, never left",
                          later[k].id, p, k == 0 ? 7 : 10));
      else if (k == 0 && !later[k].marked)
        sb.fail($sformatf("section %0d (port %0d), next of its flow after the frame given up, left without the gap mark",
                          later[k].id, p));
  endtask

  // Open contexts that age out behind a frame waiting for a page. Ports 0 and 1 at QUOTA 32 and
  // AGE_LIMIT 16 each take one burst: the first 1,900 bytes of two 1,950-byte frames (PORT_IDs
  // 0x1300 and 0x1301, 15 pages each) and a whole frame of 264 to 300 bytes (0x1302), whose
  // third page is needed 2 to 11 words before the trailer, so that the receive FIFO never
  // reaches its mark. Port 1 is disabled right after its burst, which it finishes as it began.
  // On both ports the two contexts must age out by 19 slots after their first fragments, the
  // pages must return, the waiting frame must be committed and stream, and the buffer must empty
  // so that a HOLD write is accepted.
  task automatic age_behind_wait();
    localparam int AGED_BY = 19;
    section_c open_list[2][2];
    section_c waiting[2];
    burst_c b;
    logic [31:0] value;
    logic [31:0] status;
    realtime phase_start;
    phase_start = $realtime;
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    for (int p = 0; p < PORTS; p++)
      sb.budget[p] = 3000;
    // C of the waiting frame is the slot in which the delineator takes its last payload
    // word, which can come before the wait, so HOLD covers the wait for the age-outs.
    for (int p = 0; p < 2; p++) begin
      sb.quota[p] = 32;
      sb.age_limit[p] = 16;
      sb.hold[p] = AGED_BY + 5;
    end
    configure(8, 8);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 2; i++)
        open_list[p][i] = sb.good(p, 1946, 8 + i);
      waiting[p] = sb.good(p, $urandom_range(260, 296), 10);
      b = sb.new_burst(p, 5);
      for (int i = 0; i < 2; i++)
        b.frames.push_back(sb.fragment_of(open_list[p][i], 'h1300 + i, 0, 1900, 1'b0));
      b.frames.push_back(sb.whole(waiting[p], 'h1302));
      sb.enqueue_burst(p, b);
      sb.count(p, C_AGE_OUTS, 1'b1, 2);
    end
    wait_ports_idle();
    apb.write(part_addr(1, P_CTRL), 0);
    sb.port_on[1] = 1'b0;

    // The frame commits once the contexts have aged out, so its release slot can be that late
    for (int p = 0; p < 2; p++)
      waiting[p].r_hi = sb.wrap16(open_list[p][1].first_hi + AGED_BY + sb.hold[p]);

    // No age-out before the limit, both by AGED_BY slots, and the pages back
    while (sb.sdiff(sb.slot_now(), open_list[0][0].first_lo + 16) < 0)
      #10;
    #20;
    for (int p = 0; p < 2; p++) begin
      apb.read(part_addr(p, P_COUNTERS + 4 * C_AGE_OUTS), value);
      if (value != 0)
        sb.fail($sformatf("age behind a waiting frame: port %0d AGE_OUTS = %0d 16 slots after its first fragments", p, value));
    end
    while (sb.sdiff(sb.slot_now(), open_list[1][1].first_hi + AGED_BY) < 0)
      #10;
    for (int p = 0; p < 2; p++) begin
      apb.read(part_addr(p, P_COUNTERS + 4 * C_AGE_OUTS), value);
      if (value != 2)
        sb.fail($sformatf("age behind a waiting frame: port %0d (%s) AGE_OUTS = %0d %0d slots after its first fragments, expected 2",
                          p, p == 0 ? "enabled" : "disabled", value, AGED_BY));
    end
    apb.read(A_STATUS, status);
    if (status[10:0] < IDLE_FREE_PAGES - 6)
      sb.fail($sformatf("age behind a waiting frame: STATUS shows %0d free pages %0d slots after the first fragments, expected %0d or more",
                        status[10:0], AGED_BY, IDLE_FREE_PAGES - 6));

    // Every frame streamed, the pool idle and empty, then a HOLD write accepted
    wait_ports_idle();
    for (int p = 0; p < PORTS; p++)
      apb.ready_at[p] = last_valid_half[p] + PORT_SETTLE_NS;
    apb.check_port_counters(1'b0, seed + test_index, 1'b0);
    for (int p = 0; p < 2; p++)
      check_counters_of(p, '{C_RX_OVERFLOW, C_BUFFER_DROP, C_AGE_OUTS, C_FRAMES_OK}, "age behind a waiting frame");
    drain();
    apb.check_top_counters();
    foreach (waiting[p])
      if (!waiting[p].released)
        sb.fail($sformatf("age behind a waiting frame: section %0d (port %0d, %s), the frame that waited for a page, never left",
                          waiting[p].id, p, p == 0 ? "enabled" : "disabled"));
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      if (sb.port_on[p]) begin
        apb.write(part_addr(p, P_CTRL), 0);
        sb.port_on[p] = 1'b0;
      end
    apb.write(A_CTRL, 0);
    apb.chain_end();
    apb.write(part_addr(1, P_HOLD), 5);
    apb.expect_value(part_addr(1, P_HOLD), 5, 32'hFF);
    apb.write(part_addr(1, P_HOLD), sb.hold[1]);
    apb.write(A_CTRL, 1);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.write(part_addr(p, P_CTRL), 1);
      sb.port_on[p] = 1'b1;
    end
    apb.chain_end();
    $display("%s: open contexts aging out behind a frame waiting for a page took %0.2f us", sb.test_name,
             ($realtime - phase_start) / 1000.0);
  endtask

  // A whole frame at a QUOTA of 0 that needs a ninth page with no other open context in its
  // partition. Ports 3 and 4 are idle with their grant queues full when their QUOTA is written
  // 0, so each keeps its 8 granted pages, and each then takes one burst with one whole frame of
  // 1,034 to 1,084 bytes (PORT_ID 0x1400), whose ninth page is needed near the burst's trailer
  // with the receive FIFO below its mark. Once the bursts have ended at the pins, port 3 and the
  // release engine are disabled and port 4 stays enabled. Both frames must be given up and
  // counted in BUFFER_DROP within 2 slots of the burst, their pages must return so that
  // buffer_empty is 1 and a HOLD write is accepted, and with QUOTA 128 the next frame of each
  // port must stream.
  task automatic lone_wait();
    localparam int PORT_OFF = 3;
    localparam int PORT_ON = 4;
    int ports[2];
    section_c waiting[2];
    section_c later[2];
    burst_c b;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    int p;
    realtime phase_start;
    realtime burst_end;
    phase_start = $realtime;
    ports = '{PORT_OFF, PORT_ON};
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    for (int k = 0; k < PORTS; k++)
      sb.budget[k] = 3000;
    configure(8, 8);
    wait_pool_idle(2000.0);
    apb.check_pool();

    // QUOTA 0 with the grant queues full, then one frame a port
    apb.chain_begin();
    foreach (ports[i])
      apb.write(A_QUOTA + 12'(4 * ports[i]), 0);
    apb.chain_end();
    foreach (ports[i]) begin
      p = ports[i];
      sb.quota[p] = 0;
      waiting[i] = sb.good(p, $urandom_range(1030, 1080), 11);
      waiting[i].fault_mask = 1 << OUT_BUFFER;
      b = sb.new_burst(p, 6);
      b.frames.push_back(sb.whole(waiting[i], 'h1400));
      sb.enqueue_burst(p, b);
    end
    wait_ports_idle();
    apb.write(part_addr(PORT_OFF, P_CTRL), 0);
    sb.port_on[PORT_OFF] = 1'b0;
    apb.write(A_CTRL, 0);

    // Given up within 2 slots of the burst
    burst_end = last_valid_half[PORT_OFF] > last_valid_half[PORT_ON] ? last_valid_half[PORT_OFF] : last_valid_half[PORT_ON];
    if ($realtime < burst_end + 2.0 * (1 << sb.slot_shift))
      #(burst_end + 2.0 * (1 << sb.slot_shift) - $realtime);
    foreach (ports[i]) begin
      apb.read(part_addr(ports[i], P_COUNTERS + 4 * C_BUFFER_DROP), value);
      if (value != 1)
        sb.fail($sformatf("lone wait: port %0d (%s) BUFFER_DROP = %0d 2 slots after its burst, expected 1: its frame still waits for a ninth page that no close can free",
                          ports[i], ports[i] == PORT_OFF ? "disabled" : "enabled", value));
    end

    // Pages back in the free map, none granted at QUOTA 0
    for (int i = 0; i <= 20; i++) begin
      apb.read(A_STATUS, status);
      if (status[24])
        break;
      #100;
    end
    if (!status[24] || status[10:0] != IDLE_FREE_PAGES + 16 || status[20:12] != IDLE_FREE_DESCS)
      sb.fail($sformatf("lone wait: STATUS %h after the drops: free pages %0d, free descriptors %0d, buffer_empty %0d, expected %0d, %0d and 1",
                        status, status[10:0], status[20:12], status[24], IDLE_FREE_PAGES + 16, IDLE_FREE_DESCS));

    // HOLD is written with every partition and the release engine disabled
    apb.chain_begin();
    for (int k = 0; k < PORTS; k++)
      if (sb.port_on[k]) begin
        apb.write(part_addr(k, P_CTRL), 0);
        sb.port_on[k] = 1'b0;
      end
    apb.chain_end();
    apb.access(1'b1, part_addr(PORT_OFF, P_HOLD), 5, unused, error);
    if (error)
      sb.fail("lone wait: HOLD write refused with every partition and the release engine disabled");
    apb.expect_value(part_addr(PORT_OFF, P_HOLD), 5, 32'hFF);
    apb.write(part_addr(PORT_OFF, P_HOLD), sb.hold[PORT_OFF]);

    // QUOTA 128 again, and the next frame of each port streams
    apb.chain_begin();
    foreach (ports[i]) begin
      apb.write(A_QUOTA + 12'(4 * ports[i]), 128);
      sb.quota[ports[i]] = 128;
    end
    apb.chain_end();
    apb.write(A_CTRL, 1);
    apb.chain_begin();
    for (int k = 0; k < PORTS; k++) begin
      apb.write(part_addr(k, P_CTRL), 1);
      sb.port_on[k] = 1'b1;
    end
    apb.chain_end();
    #300;
    foreach (ports[i]) begin
      later[i] = sb.good(ports[i], $urandom_range(1030, 1080), 11);
      b = sb.new_burst(ports[i], 6);
      b.frames.push_back(sb.whole(later[i], 'h1400));
      sb.enqueue_burst(ports[i], b);
    end
    wait_ports_idle();
    for (int k = 0; k < PORTS; k++)
      apb.ready_at[k] = last_valid_half[k] + PORT_SETTLE_NS;
    apb.check_port_counters(1'b0, seed + test_index, 1'b0);
    foreach (ports[i])
      check_counters_of(ports[i], '{C_RX_OVERFLOW, C_BUFFER_DROP, C_FRAMES_OK}, "lone wait");
    drain();
    apb.check_top_counters();
    foreach (later[i])
      if (!later[i].released)
        sb.fail($sformatf("lone wait: section %0d (port %0d), the frame after the one given up, never left",
                          later[i].id, ports[i]));
    $display("%s: a frame waiting for a page with no other open context took %0.2f us", sb.test_name,
             ($realtime - phase_start) / 1000.0);
  endtask

  // Port 2's close probe, bound in RTL runs outside sign-off, counts while this is set
  bit close_probe_armed = 1'b0;

  // A whole frame at its QUOTA behind one other open context, whose age-out frees the pages that
  // it waits for. Port 2 at QUOTA 17, AGE_LIMIT 4 and HOLD 8 takes one burst with the first
  // 1,900 bytes of a 1,950-byte frame (PORT_ID 0x1410, 15 pages) and a whole frame of 264 to
  // 300 bytes (0x1411), which waits for its third page with the receive FIFO below its mark. The
  // context must age out, and the frame must get its page, be committed and stream.
  task automatic last_close_returns();
    localparam int PORT = 2;
    localparam int AGE = 4;
    localparam int AGED_BY = AGE + 3;
    section_c open_frame;
    section_c waiting;
    burst_c b;
    logic [31:0] value;
    realtime phase_start;
    phase_start = $realtime;
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    for (int k = 0; k < PORTS; k++)
      sb.budget[k] = 3000;
    sb.quota[PORT] = 17;
    sb.age_limit[PORT] = AGE;
    sb.hold[PORT] = AGE + 4;
    configure(8, 8);
    wait_pool_idle(2000.0);

    open_frame = sb.good(PORT, 1946, 12);
    waiting = sb.good(PORT, $urandom_range(260, 296), 13);
    b = sb.new_burst(PORT, 7);
    b.frames.push_back(sb.fragment_of(open_frame, 'h1410, 0, 1900, 1'b0));
    b.frames.push_back(sb.whole(waiting, 'h1411));
    sb.enqueue_burst(PORT, b);
    sb.count(PORT, C_AGE_OUTS, 1'b1, 1);
    wait_ports_idle();
    waiting.r_hi = sb.wrap16(open_frame.first_hi + AGED_BY + sb.hold[PORT]);

    // Still waiting, and still open, at the age limit
    while (sb.sdiff(sb.slot_now(), open_frame.first_lo + AGE) < 0)
      #10;
    close_probe_armed = 1'b1;
    apb.read(part_addr(PORT, P_COUNTERS + 4 * C_AGE_OUTS), value);
    if (value != 0)
      sb.fail($sformatf("last close returns: port %0d AGE_OUTS = %0d %0d slots after the first fragment", PORT, value, AGE));
    apb.read(part_addr(PORT, P_COUNTERS + 4 * C_BUFFER_DROP), value);
    if (value != 0)
      sb.fail($sformatf("last close returns: port %0d BUFFER_DROP = %0d while an open context still holds pages, expected 0", PORT, value));

    // Aged out, and the frame's page granted
    while (sb.sdiff(sb.slot_now(), open_frame.first_hi + AGED_BY) < 0)
      #10;
    close_probe_armed = 1'b0;
    apb.read(part_addr(PORT, P_COUNTERS + 4 * C_AGE_OUTS), value);
    if (value != 1)
      sb.fail($sformatf("last close returns: port %0d AGE_OUTS = %0d %0d slots after the first fragment, expected 1", PORT, value, AGED_BY));
    wait_ports_idle();
    for (int k = 0; k < PORTS; k++)
      apb.ready_at[k] = last_valid_half[k] + PORT_SETTLE_NS;
    apb.check_port_counters(1'b0, seed + test_index, 1'b0);
    check_counters_of(PORT, '{C_RX_OVERFLOW, C_BUFFER_DROP, C_AGE_OUTS, C_FRAMES_OK}, "last close returns");
    drain();
    apb.check_top_counters();
    if (!waiting.released)
      sb.fail($sformatf("last close returns: section %0d (port %0d), the frame that waited behind the last open context, never left",
                        waiting.id, PORT));
    $display("%s: a frame waiting for the pages of the last open context took %0.2f us", sb.test_name,
             ($realtime - phase_start) / 1000.0);
  endtask

  // A context with no later header behind its fragment stays busy, so it ages out in the gap
  // after that fragment. Ports 0 and 4 at AGE_LIMIT 4 each take one burst of a single first
  // fragment of 600 bytes (5 pages) and nothing after it. Each context must still be open at the
  // age limit, must age out by 2 slots past it, and must give its pages back.
  task automatic busy_age_out();
    localparam int AGE = 4;
    localparam int AGED_BY = AGE + 2;
    int ports[2] = '{0, 4};
    section_c open_frame[2];
    burst_c b;
    logic [31:0] value;
    logic [31:0] status;
    realtime phase_start;
    phase_start = $realtime;
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    foreach (ports[n])
      sb.age_limit[ports[n]] = AGE;
    configure(8, 8);
    wait_pool_idle(2000.0);

    foreach (ports[n]) begin
      open_frame[n] = sb.good(ports[n], 1000, 14);
      b = sb.new_burst(ports[n], 7);
      b.frames.push_back(sb.fragment_of(open_frame[n], 'h1420 + n, 0, 600, 1'b0));
      sb.enqueue_burst(ports[n], b);
      sb.count(ports[n], C_AGE_OUTS, 1'b1, 1);
    end
    wait_ports_idle();

    // Still open at the age limit
    while (sb.sdiff(sb.slot_now(), open_frame[0].first_lo + AGE) < 0)
      #10;
    foreach (ports[n]) begin
      apb.read(part_addr(ports[n], P_COUNTERS + 4 * C_AGE_OUTS), value);
      if (value != 0)
        sb.fail($sformatf("busy age-out: port %0d AGE_OUTS = %0d %0d slots after its fragment", ports[n], value, AGE));
    end

    // Aged out, and every page back
    foreach (ports[n])
      while (sb.sdiff(sb.slot_now(), open_frame[n].first_hi + AGED_BY) < 0)
        #10;
    foreach (ports[n]) begin
      apb.read(part_addr(ports[n], P_COUNTERS + 4 * C_AGE_OUTS), value);
      if (value != 1)
        sb.fail($sformatf("busy age-out: port %0d AGE_OUTS = %0d %0d slots after its fragment, expected 1", ports[n], value, AGED_BY));
    end
    wait_pool_idle(1000.0);
    apb.read(A_STATUS, status);
    if (status[10:0] != IDLE_FREE_PAGES)
      sb.fail($sformatf("busy age-out: STATUS shows %0d free pages after the age-outs, expected %0d", status[10:0], IDLE_FREE_PAGES));
    for (int k = 0; k < PORTS; k++)
      apb.ready_at[k] = last_valid_half[k] + PORT_SETTLE_NS;
    apb.check_port_counters(1'b0, seed + test_index, 1'b0);
    foreach (ports[n])
      check_counters_of(ports[n], '{C_RX_OVERFLOW, C_BUFFER_DROP, C_AGE_OUTS, C_FRAMES_OK}, "busy age-out");
    drain();
    apb.check_top_counters();
    $display("%s: two busy contexts aged out and freed their pages in %0.2f us", sb.test_name,
             ($realtime - phase_start) / 1000.0);
  endtask

  // A page taken past the cap while a reclaim is outstanding asks for none. Ports 0 and 4 at
  // PAGE_CAP 3 each take a burst of three first fragments, V and W of one page each and X of
  // 132 bytes, whose last word starts its second page and is written with its next fragment.
  // A later burst brings a first fragment T, whose page reclaims V, and right after it the
  // second fragment of X, which takes its second page while that reclaim is outstanding. W must
  // stay open and commit with the last fragments of W, X and T, with RECLAIMS at 1.
  task automatic one_reclaim();
    int ports[2] = '{0, 4};
    section_c victim[2];
    section_c older[2];
    section_c straddle[2];
    section_c taker[2];
    burst_c b;
    logic [31:0] value;
    realtime phase_start;
    phase_start = $realtime;
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    foreach (ports[n])
      sb.page_cap[ports[n]] = 3;
    configure(8, 8);
    wait_pool_idle(2000.0);

    foreach (ports[n]) begin
      victim[n] = sb.good(ports[n], 600, 15);
      older[n] = sb.good(ports[n], 100, 16);
      straddle[n] = sb.good(ports[n], 200, 17);
      taker[n] = sb.good(ports[n], 100, 18);
      b = sb.new_burst(ports[n], 7);
      b.frames.push_back(sb.fragment_of(victim[n], 'h1430 + 4 * n, 0, 20, 1'b0));
      b.frames.push_back(sb.fragment_of(older[n], 'h1431 + 4 * n, 0, 20, 1'b0));
      b.frames.push_back(sb.fragment_of(straddle[n], 'h1432 + 4 * n, 0, 132, 1'b0));
      sb.enqueue_burst(ports[n], b);
    end
    wait_ports_idle();
    foreach (ports[n]) begin
      b = sb.new_burst(ports[n], 7);
      b.frames.push_back(sb.fragment_of(taker[n], 'h1433 + 4 * n, 0, 8, 1'b0));
      b.frames.push_back(sb.fragment_of(straddle[n], 'h1432 + 4 * n, 132, 8, 1'b0));
      sb.enqueue_burst(ports[n], b);
      sb.count(ports[n], C_RECLAIMS, 1'b1, 1);
    end
    wait_ports_idle();
    #200;
    foreach (ports[n]) begin
      apb.read(part_addr(ports[n], P_COUNTERS + 4 * C_RECLAIMS), value);
      if (value != 1)
        sb.fail($sformatf("one reclaim: port %0d RECLAIMS = %0d after its second burst, expected 1", ports[n], value));
    end

    // W, X and T end good
    foreach (ports[n]) begin
      b = sb.new_burst(ports[n], 7);
      b.frames.push_back(sb.fragment_of(older[n], 'h1431 + 4 * n, 20, older[n].frame.size() - 20, 1'b1));
      b.frames.push_back(sb.fragment_of(straddle[n], 'h1432 + 4 * n, 140, straddle[n].frame.size() - 140, 1'b1));
      b.frames.push_back(sb.fragment_of(taker[n], 'h1433 + 4 * n, 8, taker[n].frame.size() - 8, 1'b1));
      sb.enqueue_burst(ports[n], b);
    end
    wait_ports_idle();
    for (int k = 0; k < PORTS; k++)
      apb.ready_at[k] = last_valid_half[k] + PORT_SETTLE_NS;
    apb.check_port_counters(1'b0, seed + test_index, 1'b0);
    foreach (ports[n])
      check_counters_of(ports[n], '{C_RX_OVERFLOW, C_BUFFER_DROP, C_RECLAIMS, C_FRAMES_OK}, "one reclaim");
    drain();
    apb.check_top_counters();
    foreach (ports[n])
      if (!older[n].released || !straddle[n].released || !taker[n].released)
        sb.fail($sformatf("one reclaim: port %0d, a frame that the reclaim must leave open never left", ports[n]));
    $display("%s: one reclaim for two pages past the cap took %0.2f us", sb.test_name, ($realtime - phase_start) / 1000.0);
  endtask

  function automatic int rank_key(int i);
    return 16'h3C00 + 16'h111 * i;
  endfunction

  // An encrypted XGEM frame of 20 bytes without a section
  function automatic xgem_c encrypted(int port_id, int key_index, bit last);
    xgem_c f;
    f = new();
    f.port_id = port_id;
    f.key_index = key_index;
    f.lf = last;
    repeat (20) f.payload.push_back(8'($urandom));
    return f;
  endfunction

  // Every context of every port open at once, three times: short frames, frames with the
  // complementary PORT_IDs, so that each key bit is matched both ways, then reclaim of the
  // oldest as on port 1. Last, the flow table of every port one flow over full, as on port 1.
  // The frames of the second round have eight pages in four fragments on ports 0 and 4, one
  // partition of each layout, and two fragments on the others.
  task automatic every_context();
    int ports[PORTS] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int long_cuts[4] = '{0, 310, 620, 915};
    int short_cuts[4] = '{0, 60, 0, 0};
    int cuts[4];
    int rounds;
    int keys[CONTEXTS + 1];
    section_c open_list[PORTS][$];
    burst_c b;
    section_c s;
    int p;
    int length;
    int offset;
    int reclaimed;
    int first_flow;
    for (int i = 0; i <= CONTEXTS; i++)
      keys[i] = 16'((i + 1) * 'h9E37);

    // Earlier traffic of both ports is over and its pages are back
    foreach (ports[n])
      while (sb.half_q[ports[n]].size() != 0)
        #20;
    #1000;
    apb.chain_begin();
    foreach (ports[n]) begin
      p = ports[n];
      apb.write(A_QUOTA + 12'(4 * p), 256);
      apb.write(part_addr(p, P_PAGE_CAP), 256);
      apb.write(part_addr(p, P_AGE_LIMIT), 64);
      sb.quota[p] = 256;
      sb.page_cap[p] = 256;
      sb.age_limit[p] = 64;
    end
    apb.chain_end();

    // Short frames on every context, one first fragment too many
    foreach (ports[n]) begin
      p = ports[n];
      open_list[n].delete();
      b = sb.new_burst(p, 0);
      for (int i = 0; i <= CONTEXTS; i++) begin
        s = sb.good(p, 100, i % 8);
        open_list[n].push_back(s);
        b.frames.push_back(sb.fragment_of(s, keys[i], 0, i >= CONTEXTS - 1 ? 4 : 20, 1'b0));
      end
      sb.enqueue_burst(p, b);
      sb.count(p, C_CONTEXT_FULL, 1'b1);

      // Encrypted fragments: a first and a last one on open contexts, which end bad, and on
      // PORT_IDs without a context a whole frame and a first fragment, which must open none.
      // A first fragment that follows takes one of the two contexts freed.
      b = sb.new_burst(p, 2);
      b.frames.push_back(encrypted(keys[3], 1, 1'b0));
      b.frames.push_back(encrypted(keys[5], 2, 1'b1));
      s = sb.good(p, 100, 2);
      s.fault_mask = 1 << OUT_TYPE;
      b.frames.push_back(sb.whole(s, 16'hA5A0));
      b.frames[2].key_index = 3;
      b.frames.push_back(encrypted(16'hA5A1, 1, 1'b0));
      s = sb.good(p, 100, 3);
      b.frames.push_back(sb.fragment_of(s, 16'hA5A2, 0, 20, 1'b0));
      sb.enqueue_burst(p, b);
      sb.count(p, C_TYPE, 1'b1, 3);
      open_list[n][3].fault_mask = 1 << OUT_ANY_DROP;
      open_list[n][5].fault_mask = 1 << OUT_ANY_DROP;

      b = sb.new_burst(p, 1);
      for (int i = 0; i < CONTEXTS; i++) begin
        offset = i >= CONTEXTS - 1 ? 4 : 20;
        b.frames.push_back(sb.fragment_of(open_list[n][i], keys[i], offset,
                                          open_list[n][i].frame.size() - offset, 1'b1));
      end
      b.frames.push_back(sb.fragment_of(s, 16'hA5A2, 20, s.frame.size() - 20, 1'b1));
      sb.enqueue_burst(p, b);
    end

    // Frames with the complementary keys on every context, one round of fragments a burst
    foreach (ports[n]) begin
      p = ports[n];
      cuts = p % 4 == 0 ? long_cuts : short_cuts;
      rounds = p % 4 == 0 ? 4 : 2;
      open_list[n].delete();
      for (int i = 0; i < CONTEXTS; i++)
        open_list[n].push_back(p % 4 == 0 ? sb.good(p, $urandom_range(930, 1020), i % 8)
                                          : sb.good(p, $urandom_range(150, 250), i % 8));
      for (int round = 0; round < rounds; round++) begin
        b = sb.new_burst(p, 2 + round % 2);
        for (int i = 0; i < CONTEXTS; i++) begin
          s = open_list[n][i];
          length = round == rounds - 1 ? s.frame.size() - cuts[round] : cuts[round + 1] - cuts[round];
          b.frames.push_back(sb.fragment_of(s, 16'(~keys[i]), cuts[round], length, round == rounds - 1));
        end
        sb.enqueue_burst(p, b);
      end
    end

    // Reclaim of the oldest open context, with every context but the newest holding one page
    foreach (ports[n])
      while (sb.half_q[ports[n]].size() != 0)
        #20;
    #500;
    apb.chain_begin();
    foreach (ports[n]) begin
      p = ports[n];
      apb.write(part_addr(p, P_PAGE_CAP), CONTEXTS - 1);
      sb.page_cap[p] = CONTEXTS - 1;
    end
    apb.chain_end();
    foreach (ports[n]) begin
      p = ports[n];
      open_list[n].delete();
      b = sb.new_burst(p, 4);
      for (int i = 0; i <= CONTEXTS; i++) begin
        s = sb.good(p, i == CONTEXTS - 3 || i == CONTEXTS - 2 ? 2040 : 100, i % 8);
        open_list[n].push_back(s);
        length = i == CONTEXTS - 3 || i == CONTEXTS - 2 ? 128 : i >= CONTEXTS - 1 ? 4 : 20;
        b.frames.push_back(sb.fragment_of(s, keys[i], 0, length, 1'b0));
      end
      sb.enqueue_burst(p, b);
      sb.count(p, C_CONTEXT_FULL, 1'b1);
      reclaimed = 0;
      for (int phase = 0; phase < 2; phase++) begin
        b = sb.new_burst(p, 5 + phase);
        for (int k = 1; k <= (phase == 0 ? 15 : 7); k++) begin
          s = open_list[n][CONTEXTS - 3 + phase];
          b.frames.push_back(sb.fragment_of(s, keys[CONTEXTS - 3 + phase], 128 * k, k == 15 ? 80 : 128, 1'b0));
          s = open_list[n][reclaimed];
          s.fault_mask = 1 << OUT_ANY_DROP;
          b.frames.push_back(sb.fragment_of(s, keys[reclaimed], 20, s.frame.size() - 20, 1'b1));
          reclaimed++;
        end
        sb.enqueue_burst(p, b);
      end
      sb.count(p, C_RECLAIMS, 1'b1, reclaimed);
      b = sb.new_burst(p, 7);
      s = open_list[n][CONTEXTS - 3];
      b.frames.push_back(sb.fragment_of(s, keys[CONTEXTS - 3], 2000, s.frame.size() - 2000, 1'b1));
      s = open_list[n][CONTEXTS - 2];
      b.frames.push_back(sb.fragment_of(s, keys[CONTEXTS - 2], 1024, s.frame.size() - 1024, 1'b1));
      s = open_list[n][CONTEXTS - 1];
      b.frames.push_back(sb.fragment_of(s, keys[CONTEXTS - 1], 4, s.frame.size() - 4, 1'b1));
      sb.enqueue_burst(p, b);
    end

    // Ranks after a close in context 16, whose slot a new frame then takes while the 8 newer
    // contexts keep theirs. Once the others have ended, the oldest two contexts hold ranks 0
    // and 1, and a long frame past PAGE_CAP must reclaim the older alone.
    foreach (ports[n])
      while (sb.half_q[ports[n]].size() != 0)
        #20;
    apb.chain_begin();
    foreach (ports[n]) begin
      p = ports[n];
      apb.write(part_addr(p, P_PAGE_CAP), 256);
      sb.page_cap[p] = 256;
    end
    apb.chain_end();
    foreach (ports[n]) begin
      p = ports[n];
      open_list[n].delete();
      b = sb.new_burst(p, 0);
      for (int i = 0; i < CONTEXTS; i++) begin
        open_list[n].push_back(sb.good(p, 100, i % 8));
        b.frames.push_back(sb.fragment_of(open_list[n][i], rank_key(i), 0, 20, 1'b0));
      end
      sb.enqueue_burst(p, b);
      b = sb.new_burst(p, 1);
      b.frames.push_back(sb.fragment_of(open_list[n][16], rank_key(16), 20, open_list[n][16].frame.size() - 20, 1'b1));
      s = sb.good(p, 100, 1);
      open_list[n].push_back(s);
      b.frames.push_back(sb.fragment_of(s, rank_key(CONTEXTS), 0, 20, 1'b0));
      for (int i = 0; i < CONTEXTS - 1; i++)
        if (i != 16)
          b.frames.push_back(sb.fragment_of(open_list[n][i], rank_key(i), 20, open_list[n][i].frame.size() - 20, 1'b1));
      sb.enqueue_burst(p, b);
    end
    foreach (ports[n])
      while (sb.half_q[ports[n]].size() != 0)
        #20;
    #300;
    apb.chain_begin();
    foreach (ports[n]) begin
      p = ports[n];
      apb.write(part_addr(p, P_PAGE_CAP), 3);
      sb.page_cap[p] = 3;
    end
    apb.chain_end();
    foreach (ports[n]) begin
      p = ports[n];
      b = sb.new_burst(p, 2);
      s = sb.good(p, 600, 2);
      b.frames.push_back(sb.fragment_of(s, rank_key(CONTEXTS + 1), 0, 128, 1'b0));
      b.frames.push_back(sb.fragment_of(s, rank_key(CONTEXTS + 1), 128, 128, 1'b0));
      open_list[n][CONTEXTS - 1].fault_mask = 1 << OUT_ANY_DROP;
      for (int i = CONTEXTS - 1; i <= CONTEXTS; i++)
        b.frames.push_back(sb.fragment_of(open_list[n][i], rank_key(i), 20, open_list[n][i].frame.size() - 20, 1'b1));
      b.frames.push_back(sb.fragment_of(s, rank_key(CONTEXTS + 1), 256, s.frame.size() - 256, 1'b1));
      sb.enqueue_burst(p, b);
      sb.count(p, C_RECLAIMS, 1'b1);
    end

    // The flow table one flow over full, then the next section of every flow, none of them marked
    foreach (ports[n])
      while (sb.half_q[ports[n]].size() != 0)
        #20;
    #200;
    foreach (ports[n]) begin
      p = ports[n];
      first_flow = sb.flows_lo[p];
      b = sb.new_burst(p, 8);
      for (int i = first_flow; i <= CONTEXTS; i++)
        b.frames.push_back(sb.whole(sb.new_section(p, 64, 'hE000 + i), sb.xgem_id(p, 8)));
      sb.enqueue_burst(p, b);
      b = sb.new_burst(p, 9);
      for (int i = 0; i < 8; i++)
        b.frames.push_back(sb.whole(sb.good(p, 64, i), sb.xgem_id(p, 9)));
      for (int i = first_flow; i <= CONTEXTS; i++)
        b.frames.push_back(sb.whole(sb.new_section(p, 64, 'hE000 + i), sb.xgem_id(p, 9)));
      sb.enqueue_burst(p, b);
    end
  endtask

  // Fragments: cuts across bursts and sites, contexts, age-out, reclaim, long bad frames
  task automatic test_fragments();
    burst_c b;
    burst_c b2;
    section_c s;
    section_c open_list[$];
    section_c held;
    section_c aged;
    int length;
    int offset;
    int first_flow;
    int reclaimed;
    int quota_ports[2] = '{4, 3};
    set_defaults();
    sb.age_limit[2] = 2;
    sb.page_cap[1] = CONTEXTS - 1;
    sb.age_limit[1] = 64;
    sb.page_cap[3] = 8;
    sb.quota[3] = 40;
    sb.quota[4] = 40;
    for (int p = 0; p < PORTS; p += 4) begin
      sb.budget[p] = 300;
      sb.age_limit[p] = 64;
    end

    // The cut frames at the end of this run lose words when the earlier traffic moves against
    // the slots, so this run still starts after init_done
    power_up();
    configure(7, 8);
    tready_mode = 1;
    tready_percent = 90;

    // Port 0: small pieces, falling-edge starts, three sites
    sb.profile_fragment_percent = 80;
    sb.profile_cross_percent = 90;
    sb.profile_falling_percent = 50;
    sb.profile_burst_bytes = 600;
    sb.profile_sites = 3;
    sb.profile_gap_halves = 10;
    sb.generate_traffic(0, 1500.0);
    for (int i = 0; i < 4; i++) begin
      b = sb.new_burst(0, 3);
      s = sb.good(0, $urandom_range(60, 200), i % 4);
      offset = 0;
      while (offset < s.frame.size()) begin
        length = $urandom_range(1, 7);
        if (offset + length >= s.frame.size())
          length = s.frame.size() - offset;
        b.frames.push_back(sb.fragment_of(s, sb.xgem_id(0, 3), offset, length, offset + length == s.frame.size()));
        offset += length;
      end
      b.falling = i[0];
      sb.enqueue_burst(0, b);
    end

    // Port 0: an empty first fragment, then a 4-byte one, headers a few cycles apart
    b = sb.new_burst(0, 3);
    s = sb.good(0, 90, 1);
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(0, 3), 0, 0, 1'b0));
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(0, 3), 0, 4, 1'b0));
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(0, 3), 4, s.frame.size() - 4, 1'b1));
    sb.enqueue_burst(0, b);

    // Port 1: one context more than the table holds, then every frame ends on its own context
    b = sb.new_burst(1, 0);
    // The last two first fragments are of 4 bytes, so their headers are three cycles apart and
    // the second finds the table full while the first is still in flight
    for (int i = 0; i <= CONTEXTS; i++) begin
      s = sb.good(1, 100, i % 8);
      open_list.push_back(s);
      b.frames.push_back(sb.fragment_of(s, 'h2000 + i, 0, i >= CONTEXTS - 1 ? 4 : 20, 1'b0));
    end
    sb.enqueue_burst(1, b);
    sb.count(1, C_CONTEXT_FULL, 1'b1);
    b = sb.new_burst(1, 1);
    for (int i = 0; i < CONTEXTS; i++) begin
      offset = i >= CONTEXTS - 1 ? 4 : 20;
      b.frames.push_back(sb.fragment_of(open_list[i], 'h2000 + i, offset, open_list[i].frame.size() - offset, 1'b1));
    end
    sb.enqueue_burst(1, b);
    open_list.delete();

    // Port 1 again: every context open at once and one first fragment more. Two contexts belong
    // to long frames. Each context but the newest then holds one page, which is PAGE_CAP, because
    // a 4-byte fragment may still be the FCS and leaves no section byte written.
    b = sb.new_burst(1, 2);
    for (int i = 0; i <= CONTEXTS; i++) begin
      s = sb.good(1, i == CONTEXTS - 3 || i == CONTEXTS - 2 ? 2040 : 100, i % 8);
      open_list.push_back(s);
      length = i == CONTEXTS - 3 || i == CONTEXTS - 2 ? 128 : i >= CONTEXTS - 1 ? 4 : 20;
      b.frames.push_back(sb.fragment_of(s, 'h2000 + i, 0, length, 1'b0));
    end
    sb.enqueue_burst(1, b);
    sb.count(1, C_CONTEXT_FULL, 1'b1);

    // Each fragment of a long frame starts a page past the cap, which reclaims the oldest other
    // open context. The rest of that frame follows at once and must find no context. The first
    // long frame reclaims the 15 oldest, the second the next 7, so the ranks of all but the two
    // long frames pass through each low value.
    reclaimed = 0;
    for (int phase = 0; phase < 2; phase++) begin
      b = sb.new_burst(1, 3 + phase);
      for (int k = 1; k <= (phase == 0 ? 15 : 7); k++) begin
        s = open_list[CONTEXTS - 3 + phase];
        b.frames.push_back(sb.fragment_of(s, 'h2000 + CONTEXTS - 3 + phase, 128 * k, k == 15 ? 80 : 128, 1'b0));
        s = open_list[reclaimed];
        s.fault_mask = 1 << OUT_ANY_DROP;
        b.frames.push_back(sb.fragment_of(s, 'h2000 + reclaimed, 20, s.frame.size() - 20, 1'b1));
        reclaimed++;
      end
      sb.enqueue_burst(1, b);
    end
    sb.count(1, C_RECLAIMS, 1'b1, reclaimed);

    // The long frames and the newest context end good
    b = sb.new_burst(1, 5);
    s = open_list[CONTEXTS - 3];
    b.frames.push_back(sb.fragment_of(s, 'h2000 + CONTEXTS - 3, 2000, s.frame.size() - 2000, 1'b1));
    s = open_list[CONTEXTS - 2];
    b.frames.push_back(sb.fragment_of(s, 'h2000 + CONTEXTS - 2, 1024, s.frame.size() - 1024, 1'b1));
    s = open_list[CONTEXTS - 1];
    b.frames.push_back(sb.fragment_of(s, 'h2000 + CONTEXTS - 1, 4, s.frame.size() - 4, 1'b1));
    sb.enqueue_burst(1, b);

    // Port 2: contexts that age out, one of them past eight pages
    b = sb.new_burst(2, 0);
    aged = sb.good(2, 400, 0);
    b.frames.push_back(sb.fragment_of(aged, sb.xgem_id(2, 0), 0, 200, 1'b0));
    b.frames.push_back(sb.fragment_of(sb.good(2, 1400, 1), sb.xgem_id(2, 1), 0, 1200, 1'b0));
    b.frames.push_back(sb.whole(sb.good(2, 100, 2), sb.xgem_id(2, 2)));
    sb.enqueue_burst(2, b);
    sb.count(2, C_AGE_OUTS, 1'b1, 2);

    // Port 3: page cap reached, the oldest context is reclaimed
    b = sb.new_burst(3, 0);
    b.frames.push_back(sb.fragment_of(sb.good(3, 1000, 0), sb.xgem_id(3, 0), 0, 600, 1'b0));
    sb.enqueue_burst(3, b);
    s = sb.good(3, 1000, 1);
    b = sb.new_burst(3, 1);
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(3, 1), 0, 600, 1'b0));
    sb.enqueue_burst(3, b);
    b = sb.new_burst(3, 1);
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(3, 1), 600, s.frame.size() - 600, 1'b1));
    b.frames.push_back(sb.whole(sb.good(3, 300, 2), sb.xgem_id(3, 2)));
    sb.enqueue_burst(3, b);
    sb.count(3, C_RECLAIMS, 1'b1);

    // Ports 4 and 3: bad frames over 1,024 bytes, more of them than a quota of 40 pages covers.
    // Their frees fill the port's receive FIFO at the top while the words of the next frame
    // follow, so the partition runs out of credits.
    foreach (quota_ports[n]) begin
      int p;
      p = quota_ports[n];
      for (int i = 0; i < 7; i++) begin
        s = sb.good(p, i == 3 ? 2048 : 1500, i % 3);
        sb.corrupt_fcs(s);
        b = sb.new_burst(p, 4 + i % 2);
        b.frames.push_back(sb.fragment_of(s, sb.xgem_id(p, 4 + i % 2), 0, 600, 1'b0));
        sb.enqueue_burst(p, b, 2);
        b = sb.new_burst(p, 4 + i % 2);
        b.frames.push_back(sb.fragment_of(s, sb.xgem_id(p, 4 + i % 2), 600, 500, 1'b0));
        b.frames.push_back(sb.fragment_of(s, sb.xgem_id(p, 4 + i % 2), 1100, s.frame.size() - 1100, 1'b1));
        sb.enqueue_burst(p, b, 2);
      end
      s = sb.good(p, 2100, 0);
      s.fault_mask = 1 << OUT_LONG;
      b = sb.new_burst(p, 6);
      b.frames.push_back(sb.fragment_of(s, sb.xgem_id(p, 6), 0, 1000, 1'b0));
      b.frames.push_back(sb.fragment_of(s, sb.xgem_id(p, 6), 1000, s.frame.size() - 1000, 1'b1));
      sb.enqueue_burst(p, b);
      for (int i = 0; i < 3; i++) begin
        b = sb.new_burst(p, 7);
        sb.add_fragments(b, sb.good(p, 1500, i % 3), sb.xgem_id(p, 7), 2);
        sb.enqueue_burst(p, b);
      end
    end

    // Port 5: the middle fragment is lost with an XGEM header error
    s = sb.good(5, 900, 0);
    s.fault_mask = 1 << OUT_FCS;
    b = sb.new_burst(5, 0);
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(5, 0), 0, 300, 1'b0));
    sb.enqueue_burst(5, b);
    b = sb.new_burst(5, 1);
    b.frames.push_back(sb.whole(sb.good(5, 100, 1), sb.xgem_id(5, 1)));
    held = sb.good(5, 100, 2);
    held.fault_mask = 1 << OUT_UNCOUNTED;
    b.frames.push_back(sb.whole(held, sb.xgem_id(5, 1)));
    b.frames[1].hec_bad = 1'b1;
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(5, 0), 300, 300, 1'b0));
    sb.enqueue_burst(5, b);
    b = sb.new_burst(5, 0);
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(5, 0), 600, s.frame.size() - 600, 1'b1));
    b.frames.push_back(sb.whole(sb.good(5, 100, 2), sb.xgem_id(5, 0)));
    sb.enqueue_burst(5, b);

    // Port 5: four long frames open across bursts, each past its ninth page, with short frames between
    open_list.delete();
    for (int i = 0; i < 4; i++) begin
      s = sb.good(5, 1600, i % 3);
      open_list.push_back(s);
      b = sb.new_burst(5, 2 + i);
      b.frames.push_back(sb.fragment_of(s, sb.xgem_id(5, 2 + i), 0, 1200, 1'b0));
      sb.enqueue_burst(5, b, 2);
    end
    b = sb.new_burst(5, 6);
    for (int i = 0; i < 6; i++)
      b.frames.push_back(sb.whole(sb.good(5, 64, i % 3), sb.xgem_id(5, 6)));
    sb.enqueue_burst(5, b, 2);
    for (int i = 0; i < 4; i++) begin
      b = sb.new_burst(5, 2 + i);
      b.frames.push_back(sb.fragment_of(open_list[i], sb.xgem_id(5, 2 + i), 1200, open_list[i].frame.size() - 1200, 1'b1));
      sb.enqueue_burst(5, b, 2);
    end

    // Port 6: eight sites, most frames cut across bursts, bursts back to back
    sb.profile_fragment_percent = 30;
    sb.profile_cross_percent = 95;
    sb.profile_falling_percent = 20;
    sb.profile_burst_bytes = 900;
    sb.profile_sites = 8;
    sb.profile_gap_halves = 0;
    sb.generate_traffic(6, 2000.0);

    // Port 7: a payload cut by the burst end, after a context past eight pages
    s = sb.good(7, 1300, 0);
    b = sb.new_burst(7, 0);
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(7, 0), 0, 1100, 1'b0));
    sb.enqueue_burst(7, b);
    b = sb.new_burst(7, 0);
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(7, 0), 1100, s.frame.size() - 1100, 1'b1));
    b.cut_words = 10;
    sb.enqueue_burst(7, b);
    sb.enqueue_burst(7, sb.single_frames(7, 1, '{sb.good(7, 100, 0), sb.good(7, 1300, 1)}));

    // Port 2 contexts age out while the others run
    while (sb.half_q[2].size() != 0)
      #20;
    wait_slots(3 * sb.age_limit[2] + 4);
    sb.enqueue_burst(2, sb.single_frames(2, 3, '{sb.good(2, 100, 0), sb.good(2, 700, 1)}));

    // The rest of an aged-out frame arrives with no context and is judged as a frame of its own
    aged.fault_mask = 1 << OUT_ANY_DROP;
    b = sb.new_burst(2, 0);
    b.frames.push_back(sb.fragment_of(aged, sb.xgem_id(2, 0), 200, aged.frame.size() - 200, 1'b1));
    b.frames.push_back(sb.whole(sb.good(2, 100, 2), sb.xgem_id(2, 0)));
    sb.enqueue_burst(2, b);

    // Port 1: the flow table filled to one flow over, then the next section of every flow,
    // each of which must follow its flow's SEQ_ID without a mark
    while (sb.half_q[1].size() != 0)
      #20;
    #200;
    first_flow = sb.flows_lo[1];
    b = sb.new_burst(1, 6);
    for (int i = first_flow; i <= CONTEXTS; i++)
      b.frames.push_back(sb.whole(sb.new_section(1, 64, 'hE000 + i), sb.xgem_id(1, 3)));
    sb.enqueue_burst(1, b);
    b = sb.new_burst(1, 7);
    for (int i = 0; i < 8; i++)
      b.frames.push_back(sb.whole(sb.good(1, 64, i), sb.xgem_id(1, 4)));
    for (int i = first_flow; i <= CONTEXTS; i++)
      b.frames.push_back(sb.whole(sb.new_section(1, 64, 'hE000 + i), sb.xgem_id(1, 4)));
    sb.enqueue_burst(1, b);

    // Port 7: one new flow more than the table holds
    while (sb.half_q[7].size() != 0)
      #20;
    #200;
    b = sb.new_burst(7, 2);
    for (int i = sb.flows_lo[7]; i <= CONTEXTS; i++)
      b.frames.push_back(sb.whole(sb.new_section(7, 64, 'hE000 + i), sb.xgem_id(7, 2)));
    b.frames.push_back(sb.whole(sb.good(7, 90, 0), sb.xgem_id(7, 2)));
    sb.enqueue_burst(7, b);

    every_context();
    cut_frames(2, 4, 4);

    // The 200 long sections of the mix fall due in one or two slots and take about 27 slots
    // of 128 ns to stream, so GRACE is raised to keep the release side from dropping them.
    // The mix is closed twice: with the eleven 7-page frames spread over the contexts, then
    // with them in contexts 0 to 10, first in the burst, where the job queue of 8 is the
    // fullest (design review, finding F2).
    wait_ports_idle();
    apb.write(A_GRACE, 63);
    sb.grace = 63;
    cut_frames(37, 4, 4);
    cut_frames(73, 4, 4);
    // Third round, at GRACE 63: 2-page frames with frame-ending fragments of 4 to 64 bytes
    cut_frames(2, 4, 64);
    wait_ports_idle();
    tready_mode = 0;
    finish_checks(1'b1, 1'b0, 1'b1);
    cut_figures();
  endtask

  // Cut frames: every context of every port holds a frame cut in four rounds, one round of
  // fragments a burst, so that the last burst of each port closes 25 frames one after the other.
  // With 2 pages, the frames of 190 to 250 section bytes are cut at bytes 70 and 140; with 37,
  // 11 contexts of each port hold 7-page frames of 830 to 890 bytes cut at 280 and 560, and the
  // other 14 3-page frames of 300 to 360 bytes cut at 100 and 200, the mix that needs the most
  // DESCs within a port's default QUOTA of 128 pages, the 7-page ones spread over the contexts
  // ((11 x context) mod 25 below 11); with 73, the same mix with the 7-page frames in contexts
  // 0 to 10, first in the burst. The frame-ending fragment is of tail_min to tail_max bytes
  // (+cut_tail_min and +cut_tail_max override both). At 4 bytes, the FCS alone, every section
  // ends inside a word, so that each frame end takes two WRITEs. Above 4, the section takes its
  // length from the tail, with the fragment before the tail ending at the last cut, so that
  // every byte alignment of the section end is met. +tail_whole_frames=N adds N whole frames of
  // 190 to 250 section bytes (2 pages) behind the 25 frame ends of every closing burst, on the
  // PORT_IDs of the contexts just closed and on flows that hold an entry (0, the default, adds
  // none).
  section_c cut_list[$];
  int cut_counter_list[6] = '{C_BURSTS, C_XGEM_HEC, C_FRAMES_OK, C_FCS, C_AGE_OUTS, C_RX_OVERFLOW};

  task automatic cut_frames(int cut_pages, int tail_min, int tail_max);
    int cut_at[CONTEXTS][4];
    int tails[PORTS][CONTEXTS];
    int length;
    int flows[$];
    int whole_frames;
    section_c open_list[PORTS][$];
    section_c s;
    burst_c b;
    void'($value$plusargs("cut_tail_min=%d", tail_min));
    void'($value$plusargs("cut_tail_max=%d", tail_max));
    whole_frames = 0;
    void'($value$plusargs("tail_whole_frames=%d", whole_frames));
    for (int i = 0; i < CONTEXTS; i++) begin
      if (cut_pages == 37 && (i * 11) % CONTEXTS < 11)
        cut_at[i] = '{0, 280, 560, 830};
      else if (cut_pages == 73 && i < 11)
        cut_at[i] = '{0, 280, 560, 830};
      else if (cut_pages == 37 || cut_pages == 73)
        cut_at[i] = '{0, 100, 200, 300};
      else
        cut_at[i] = '{0, 70, 140, 190};
    end

    // Every open frame fits under the cap
    wait_ports_idle();
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.write(part_addr(p, P_PAGE_CAP), 256);
      sb.page_cap[p] = 256;
    end
    apb.chain_end();
    $display("cut_frames: %0d pages, frame ends of %0d to %0d bytes, sections %0d on, from %0t",
             cut_pages, tail_min, tail_max, sb.sections.size(), $realtime);
    if (whole_frames > 0)
      $display("cut_frames: %0d whole 2-page frames behind the frame ends of every port", whole_frames);

    // The flow tables are full by now, so the frames take flows that hold an entry
    for (int p = 0; p < PORTS; p++) begin
      flows.delete();
      foreach (sb.flow_expected[key])
        if (key >> 16 == p)
          flows.push_back(key & 16'hFFFF);
      for (int i = 0; i < CONTEXTS; i++) begin
        tails[p][i] = $urandom_range(tail_min, tail_max);
        if (tail_max == 4) begin
          length = $urandom_range(cut_at[i][3], cut_at[i][3] + 60);
          if (length % 4 == 0)
            length += $urandom_range(1, 3);
        end else begin
          length = cut_at[i][3] - 4 + tails[p][i];
        end
        s = sb.new_section(p, length, flows.size() != 0 ? flows[i % flows.size()] : sb.flow_id(p, i % 8));
        open_list[p].push_back(s);
        cut_list.push_back(s);
      end
      for (int round = 0; round < 4; round++) begin
        b = sb.new_burst(p, round);
        for (int i = 0; i < CONTEXTS; i++) begin
          s = open_list[p][i];
          case (round)
            3: b.frames.push_back(sb.fragment_of(s, 16'((i + 1) * 'h9E37), s.frame.size() - tails[p][i],
                                                 tails[p][i], 1'b1));
            2: b.frames.push_back(sb.fragment_of(s, 16'((i + 1) * 'h9E37), cut_at[i][2],
                                                 s.frame.size() - tails[p][i] - cut_at[i][2], 1'b0));
            default: b.frames.push_back(sb.fragment_of(s, 16'((i + 1) * 'h9E37), cut_at[i][round],
                                                       cut_at[i][round + 1] - cut_at[i][round], 1'b0));
          endcase
        end

        // Whole frames behind the frame ends
        if (round == 3) begin
          for (int k = 0; k < whole_frames; k++) begin
            s = sb.new_section(p, $urandom_range(190, 250),
                               flows.size() != 0 ? flows[(CONTEXTS + k) % flows.size()] : sb.flow_id(p, k % 8));
            cut_list.push_back(s);
            b.frames.push_back(sb.whole(s, 16'((k % CONTEXTS + 1) * 'h9E37)));
          end
        end
        sb.enqueue_burst(p, b);
      end
    end
  endtask

  // Figures of the cut frames, from the counters read at the end of the run
  task automatic cut_figures();
    int released;
    int missing;
    int dropped;
    longint lost;
    string line;
    released = 0;
    missing = 0;
    dropped = 0;
    lost = 0;
    foreach (cut_list[i])
      if (cut_list[i].released) begin
        released++;
      end else if (cut_list[i].fate == MUST) begin
        missing++;
        lost += (cut_list[i].data.size() + 3) / 4;
      end else begin
        dropped++;
      end
    for (int p = 0; p < PORTS; p++) begin
      lost += apb.counter_value[p][C_RX_OVERFLOW];
      line = $sformatf("cut_frames: port %0d", p);
      foreach (cut_counter_list[k])
        line = {line, $sformatf(" %s %0d", counter_name(cut_counter_list[k]), apb.counter_value[p][cut_counter_list[k]])};
      $display("%s", line);
    end
    $display("cut_frames: %0d of %0d sections released, %0d that had to leave missing, %0d allowed to drop",
             released, cut_list.size(), missing, dropped);
    $display("FIGURE cut_lost_words %0d", lost);
    $display("FIGURE cut_sections_missing %0d", missing);
  endtask

  // Frame ends that drop long sections: on each port every late section has all of its bytes but
  // the FCS written in bursts of its own, and the last burst closes them one after the other in
  // the shortest XGEM frames (the FCS alone), followed by whole short frames. Each late section
  // of 1,921 to 2,048 bytes then frees D0, D1 and 8 pages, 10 FREEs. +drop_ports, +drop_count,
  // +drop_min, +drop_max and +drop_followers change the ports, the late sections a port, their
  // length and the whole frames behind them.
  section_c drop_list[$];
  section_c drop_follow_list[$];
  int drop_counter_list[6] = '{C_BURSTS, C_XGEM_HEC, C_FRAMES_OK, C_LATE, C_AGE_OUTS, C_RX_OVERFLOW};

  // Late long sections on the first ports: each is sent whole but for its FCS, one burst each,
  // and once it is late the last burst of every port carries the FCS alone, one after the
  // other, then whole short frames
  task automatic late_long_sections(int ports, int count, int length_min, int length_max, int followers);
    section_c open_list[PORTS][$];
    section_c s;
    burst_c b;
    for (int p = 0; p < ports; p++)
      for (int i = 0; i < count; i++) begin
        s = sb.good(p, $urandom_range(length_min, length_max), i % 8);
        open_list[p].push_back(s);
        drop_list.push_back(s);
        b = sb.new_burst(p, i % 4);
        b.frames.push_back(sb.fragment_of(s, 'h3000 + i, 0, s.frame.size() - 4, 1'b0));
        sb.enqueue_burst(p, b);
      end
    wait_ports_idle();
    wait_slots(sb.budget[0] - sb.hold[0] + LATE_MARGIN_SLOTS);

    // Last burst of every port at once: each FCS alone, then whole short frames
    for (int p = 0; p < ports; p++) begin
      b = sb.new_burst(p, 4);
      for (int i = 0; i < count; i++) begin
        s = open_list[p][i];
        b.frames.push_back(sb.fragment_of(s, 'h3000 + i, s.frame.size() - 4, 4, 1'b1));
      end
      for (int i = 0; i < followers; i++) begin
        s = sb.good(p, $urandom_range(60, 96), i % 8);
        drop_follow_list.push_back(s);
        b.frames.push_back(sb.whole(s, sb.xgem_id(p, 4)));
      end
      sb.enqueue_burst(p, b);
    end
  endtask

  task automatic test_drop_tails();
    int ports;
    int count;
    int length_min;
    int length_max;
    int followers;
    int pages;
    ports = PORTS;
    count = 7;
    length_min = 1921;
    length_max = MAX_SECTION;
    followers = 4;
    void'($value$plusargs("drop_ports=%d", ports));
    void'($value$plusargs("drop_count=%d", count));
    void'($value$plusargs("drop_min=%d", length_min));
    void'($value$plusargs("drop_max=%d", length_max));
    void'($value$plusargs("drop_followers=%d", followers));

    // The late sections stay within the buffer, with every grant queue full beside them
    pages = (length_max + 127) / 128;
    if (ports < 1 || ports > PORTS || count < 1 || count > CONTEXTS || length_min > length_max
        || ports * (count * pages + followers + 8) > 1024) begin
      sb.fail($sformatf("drop_tails: %0d ports of %0d late sections of %0d to %0d bytes and %0d whole frames do not fit the buffer",
                        ports, count, length_min, length_max, followers));
      return;
    end
    set_defaults();
    for (int p = 0; p < PORTS; p++) begin
      sb.budget[p] = 10;
      sb.age_limit[p] = 400;
      sb.page_cap[p] = 1024;
      sb.quota[p] = count * pages + followers + 16;
    end
    power_up(1'b0);
    configure(7, 8);

    late_long_sections(ports, count, length_min, length_max, followers);
    wait_ports_idle();
    finish_checks(1'b0, 1'b0, 1'b1);
    drop_figures(ports, count);
  endtask

  task automatic drop_figures(int ports, int count);
    int released;
    int missing;
    int late_missing;
    int late_counted;
    longint overflow;
    longint lost;
    string line;
    overflow = 0;
    released = 0;
    missing = 0;
    late_missing = 0;
    late_counted = 0;
    lost = 0;
    foreach (drop_follow_list[i])
      if (drop_follow_list[i].released) begin
        released++;
      end else if (drop_follow_list[i].fate == MUST) begin
        missing++;
        lost += (drop_follow_list[i].data.size() + 3) / 4;
      end
    check_certain_late(drop_list, "late long sections");
    for (int p = 0; p < ports; p++) begin
      overflow += apb.counter_value[p][C_RX_OVERFLOW];
      late_counted += apb.counter_value[p][C_LATE];
      if (int'(apb.counter_value[p][C_LATE]) < count)
        late_missing += count - int'(apb.counter_value[p][C_LATE]);
      line = $sformatf("drop_tails: port %0d", p);
      foreach (drop_counter_list[k])
        line = {line, $sformatf(" %s %0d", counter_name(drop_counter_list[k]), apb.counter_value[p][drop_counter_list[k]])};
      $display("%s", line);
    end
    $display("drop_tails: %0d late sections, %0d counted late; %0d of %0d following sections released, %0d that had to leave missing; RX_OVERFLOW %0d",
             drop_list.size(), late_counted, released, drop_follow_list.size(), missing, overflow);
    $display("FIGURE drop_lost_words %0d", lost + overflow);
    $display("FIGURE drop_sections_missing %0d", missing + late_missing);
  endtask

  // The late long sections and their followers as seen on the stream and in LATE_DROP
  task automatic drop_summary();
    int released;
    int missing;
    released = 0;
    missing = 0;
    check_certain_late(drop_list, "late long sections");
    foreach (drop_follow_list[i])
      if (drop_follow_list[i].released)
        released++;
      else if (drop_follow_list[i].fate == MUST)
        missing++;
    $display("drop_tails: %0d late sections; %0d of %0d following sections released, %0d that had to leave missing",
             drop_list.size(), released, drop_follow_list.size(), missing);
  endtask

  // New slot settings in mid-run, as the write rules order: ports and release off, the
  // buffer empty, then SLOT_SHIFT, HOLD and GRACE, then release and ports on again
  task automatic slot_settings(int shift, int hold, int grace_slots, int budget_slots = 0);
    logic [31:0] status;
    wait_ports_idle();
    drain();
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      if (sb.port_on[p]) begin
        apb.write(part_addr(p, P_CTRL), 0);
        sb.port_on[p] = 1'b0;
      end
    apb.chain_end();
    apb.write(A_CTRL, 0);
    for (int i = 0; i <= 20; i++) begin
      apb.read(A_STATUS, status);
      if (status[24])
        break;
      if (i == 20)
        sb.fail($sformatf("STATUS %h: the buffer did not empty for new slot settings", status));
      #100;
    end
    if (shift != sb.slot_shift)
      apb.write(A_SLOT_SHIFT, shift);
    sb.slot_shift = shift;
    sb.due_cycle.delete();
    sb.due_last_slot = -1;
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      if (sb.hold[p] != hold)
        apb.write(part_addr(p, P_HOLD), hold);
      sb.hold[p] = hold;
      if (budget_slots > 0 && sb.budget[p] != budget_slots)
        apb.write(part_addr(p, P_BUDGET), budget_slots);
      if (budget_slots > 0)
        sb.budget[p] = budget_slots;
    end
    apb.chain_end();
    if (grace_slots != sb.grace)
      apb.write(A_GRACE, grace_slots);
    sb.grace = grace_slots;
    apb.write(A_CTRL, 1);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.write(part_addr(p, P_CTRL), 1);
      sb.port_on[p] = 1'b1;
    end
    apb.chain_end();
  endtask

  // Commits behind the queues: 25 frames open on every port close in one burst a port, all ports
  // at once, every frame-ending fragment at 4 bytes (+hold_tail_min, +hold_tail_max), so that
  // 200 commits meet at the timing wheel. Where (HOLD - 1) x slot is at least 320 ns no section
  // may be dropped at append. Below that the bench cannot see when a commit reaches the wheel,
  // so each section may leave or be dropped at append, and APPEND_DROP must count each drop. A
  // section that leaves must leave within GRACE + 1 slots of its release slot, which also rules
  // out a release a lap late. Any word lost at a port or XGEM header error fails the phase.
  // stream_frames puts that many whole 60-byte frames a port at line rate ahead of the frame ends
  // in the closing burst, so that the sections waiting for release hold descriptors when the
  // frame ends need theirs. backlog_frames sends that many whole frames of 60 to 64 bytes a port
  // in a burst before the closing one, with TREADY held low from then until the closing bursts
  // start, so that the release engine reads a descriptor every other cycle while the frame ends'
  // descriptors are written. Both are 0 in the tod_step run.
  task automatic commit_burst(string label, int stream_frames = 0, int backlog_frames = 0, bit ports_off = 1'b0);
    int tail_min;
    int tail_max;
    int long_frames;
    int long_min;
    int long_max;
    int tails[PORTS][CONTEXTS];
    int released;
    int in_slot;
    int late_most;
    int lateness;
    bit edge_met;
    logic [31:0] append_before;
    logic [31:0] append;
    logic [31:0] value;
    int flows[$];
    int added;
    section_c hold_list[$];
    section_c stream_list[PORTS][$];
    section_c backlog_list[PORTS][$];
    section_c extra_list[$];
    int overflow[PORTS];
    int missing;
    longint lost;
    string line;
    section_c s;
    burst_c b;
    tail_min = 4;
    tail_max = 4;
    long_frames = 0;
    long_min = 513;
    long_max = 640;
    void'($value$plusargs("hold_tail_min=%d", tail_min));
    void'($value$plusargs("hold_tail_max=%d", tail_max));
    void'($value$plusargs("hold_long_frames=%d", long_frames));
    void'($value$plusargs("hold_long_min=%d", long_min));
    void'($value$plusargs("hold_long_max=%d", long_max));
    edge_met = ((sb.hold[0] - 1) << sb.slot_shift) >= 320;
    apb.read(A_APPEND_DROP, append_before);

    // First fragments: every frame less its tail, on flows that hold an entry or still find one
    for (int p = 0; p < PORTS; p++) begin
      flows.delete();
      foreach (sb.flow_expected[key])
        if (key >> 16 == p)
          flows.push_back(key & 16'hFFFF);
      added = 0;
      for (int i = 0; i < 2 * CONTEXTS && flows.size() < CONTEXTS && sb.flows_hi[p] + added < CONTEXTS; i++)
        if (!sb.flow_expected.exists((p << 16) | ('hF000 + i))) begin
          flows.push_back('hF000 + i);
          added++;
        end

      // The backlog and stream frames end before the open frames of their flows, so they take
      // their sequence IDs first
      for (int k = 0; k < backlog_frames; k++) begin
        s = sb.new_section(p, $urandom_range(60, 64), flows[k % flows.size()]);
        backlog_list[p].push_back(s);
        extra_list.push_back(s);
      end
      for (int k = 0; k < stream_frames; k++) begin
        s = sb.new_section(p, 60, flows[k % flows.size()]);
        stream_list[p].push_back(s);
        extra_list.push_back(s);
      end
      b = sb.new_burst(p, 0);
      for (int i = 0; i < CONTEXTS; i++) begin
        s = sb.new_section(p, (i < long_frames) ? $urandom_range(long_min, long_max) : $urandom_range(60, 96),
                           flows[i % flows.size()]);
        hold_list.push_back(s);
        tails[p][i] = $urandom_range(tail_min, tail_max);
        if (tails[p][i] > s.frame.size() - 4)
          tails[p][i] = s.frame.size() - 4;
        b.frames.push_back(sb.fragment_of(s, 16'((i + 1) * 'h9E37), 0, s.frame.size() - tails[p][i], 1'b0));
      end
      sb.enqueue_burst(p, b);
    end
    wait_ports_idle();

    // Release backlog, held until the closing bursts start
    if (backlog_frames > 0) begin
      tready_mode = 2;
      for (int p = 0; p < PORTS; p++) begin
        b = sb.new_burst(p, 2);
        for (int k = 0; k < backlog_list[p].size(); k++)
          b.frames.push_back(sb.whole(backlog_list[p][k], sb.xgem_id(p, 2)));
        sb.enqueue_burst(p, b);
      end
      wait_ports_idle();
      wait_slots(sb.hold[0] + 2);
    end

    // When a commit lands, the next slot to start may lie anywhere from now to 64 slots on
    if (!edge_met) begin
      sb.append_check = 1'b1;
      sb.append_n_lo = sb.slot_now();
      sb.append_n_hi = sb.wrap16(sb.slot_now() + 64);
    end

    // Closing burst of every port at once
    for (int p = 0; p < PORTS; p++) begin
      b = sb.new_burst(p, 1);
      for (int k = 0; k < stream_list[p].size(); k++)
        b.frames.push_back(sb.whole(stream_list[p][k], sb.xgem_id(p, 3)));
      for (int i = 0; i < CONTEXTS; i++) begin
        s = hold_list[p * CONTEXTS + i];
        b.frames.push_back(sb.fragment_of(s, 16'((i + 1) * 'h9E37), s.frame.size() - tails[p][i], tails[p][i], 1'b1));
      end
      sb.enqueue_burst(p, b);
    end
    if (backlog_frames > 0)
      tready_mode = 0;
    wait_ports_idle();
    sb.append_check = 1'b0;

    // Receive counters of each port once it has processed its last words, and with ports_off
    // the ports turned off for the next slot settings, all while the buffer drains
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      if ($realtime < last_valid_half[p] + PORT_SETTLE_NS) begin
        apb.chain_end();
        #(last_valid_half[p] + PORT_SETTLE_NS - $realtime);
        apb.chain_begin();
      end
      foreach (phase_counter_list[k]) begin
        apb.read(part_addr(p, P_COUNTERS + 4 * phase_counter_list[k]), value);
        if (value != 0)
          sb.fail($sformatf("%s: port %0d %s = %0d", label, p, counter_name(phase_counter_list[k]), value));
        if (phase_counter_list[k] == C_RX_OVERFLOW)
          overflow[p] = value;
      end
    end
    if (ports_off)
      for (int p = 0; p < PORTS; p++) begin
        apb.write(part_addr(p, P_CTRL), 0);
        sb.port_on[p] = 1'b0;
      end
    apb.chain_end();

    // 200 sections of up to three beats take about 10 slots of 64 ns to stream, and each long
    // section up to 20 beats more
    drain(12 + int'(real'(PORTS * long_frames * ((long_max + 31) / 32)) * core_period / real'(1 << sb.slot_shift)));

    // Released in time, or counted as dropped at append where the settings allow it
    released = 0;
    in_slot = 0;
    late_most = 0;
    foreach (hold_list[i]) begin
      s = hold_list[i];
      if (!s.released)
        continue;
      released++;
      lateness = sb.sdiff(s.r_seen, s.r_hi);
      if (lateness <= 0)
        in_slot++;
      if (lateness > late_most)
        late_most = lateness;
      if (lateness > sb.grace + 1)
        sb.fail($sformatf("%s: section %0d (port %0d) released in slot %0d, %0d slots after its release slot %0d",
                          label, s.id, s.port, s.r_seen, lateness, s.r_hi));
    end
    apb.read(A_APPEND_DROP, append);
    if (edge_met && append != append_before)
      sb.fail($sformatf("%s: %0d sections dropped at append with HOLD %0d and %0d ns slots",
                        label, append - append_before, sb.hold[0], 1 << sb.slot_shift));
    if (!edge_met && released + append - append_before != hold_list.size())
      sb.fail($sformatf("%s: %0d sections released and %0d dropped at append of %0d", label, released,
                        append - append_before, hold_list.size()));
    $display("%s: HOLD %0d, %0d ns slots: %0d of %0d sections released, %0d of them by the end of their release slot range, at most %0d slots after it; %0d dropped at append",
             label, sb.hold[0], 1 << sb.slot_shift, released, hold_list.size(), in_slot, late_most,
             append - append_before);
    $display("FIGURE %s_append_drops %0d", label, append - append_before);

    // Words and sections lost with the stream, backlog or long frames
    if (stream_frames > 0 || backlog_frames > 0 || long_frames > 0) begin
      missing = 0;
      lost = 0;
      released = 0;
      foreach (extra_list[i])
        hold_list.push_back(extra_list[i]);
      foreach (hold_list[i])
        if (hold_list[i].released) begin
          released++;
        end else if (hold_list[i].fate == MUST) begin
          missing++;
          lost += (hold_list[i].data.size() + 3) / 4;
        end
      line = $sformatf("%s: RX_OVERFLOW", label);
      for (int p = 0; p < PORTS; p++) begin
        line = {line, $sformatf(" %0d", overflow[p])};
        lost += overflow[p];
      end
      $display("%s, ports 0 to 7", line);
      $display("%s: %0d stream and %0d backlog frames a port; %0d of %0d sections released, %0d that had to leave missing, %0d dropped at append",
               label, stream_frames, backlog_frames, released, hold_list.size(), missing, append - append_before);
      $display("FIGURE %s_lost_words %0d", label, lost);
      $display("FIGURE %s_sections_missing %0d", label, missing);
    end
  endtask

  int phase_counter_list[2] = '{C_XGEM_HEC, C_RX_OVERFLOW};

  // The same as a probe, at any HOLD and slot (+hold_slots, +hold_slot_shift), with whole 60-byte
  // frames ahead of the frame ends (+hold_stream_frames) or a release backlog streaming beside
  // them (+hold_release_backlog), both 0 by default
  task automatic test_commit_hold();
    int hold;
    int shift;
    int stream_frames;
    int backlog_frames;
    hold = 2;
    shift = 6;
    stream_frames = 0;
    backlog_frames = 0;
    void'($value$plusargs("hold_slots=%d", hold));
    void'($value$plusargs("hold_slot_shift=%d", shift));
    void'($value$plusargs("hold_stream_frames=%d", stream_frames));
    void'($value$plusargs("hold_release_backlog=%d", backlog_frames));
    set_defaults();
    for (int p = 0; p < PORTS; p++) begin
      sb.hold[p] = hold;
      sb.budget[p] = 300;
      sb.age_limit[p] = 400;
      sb.page_cap[p] = 256;
    end
    power_up(1'b0);
    configure(shift, 63);
    commit_burst("commit_hold", stream_frames, backlog_frames);
    finish_checks(1'b0, 1'b0, 1'b1);
  endtask

  // Late: TREADY held past GRACE with HOLD 192, drops at append and at release
  task automatic test_late();
    section_c big;
    section_c s;
    section_c z_before;
    section_c z_dropped;
    section_c z_long;
    section_c z_ahead;
    section_c w_section;
    section_c w_list[$];
    section_c w_filed[$];
    section_c w_late;
    bit w_after;
    burst_c b;
    burst_c w_burst;
    burst_c z_burst;
    burst_c ahead_burst;
    int z_slot;
    int start_slot;
    int stall_slot;
    int seen_slot;
    bit flow_x_done;
    set_defaults();
    sb.hold[0] = 192;
    sb.budget[0] = 300;
    sb.hold[1] = 2;
    sb.hold[2] = 2;
    power_up(1'b0);
    configure(6, 63);
    sb.check_timely = 1'b0;
    start_slot = sb.wrap16(sb.slot_now() + 2);
    flow_x_done = 1'b0;

    // Flow X on port 0: one section every four slots
    fork
      for (int k = 0; k < 23; k++) begin
        s = sb.new_section(0, 80, 'h0A00);
        b = sb.new_burst(0, 0);
        b.frames.push_back(sb.whole(s, sb.xgem_id(0, 0)));
        send_ending_at(0, b, sb.slot_start_tod(start_slot + 4 * k) + 24);
      end
      flow_x_done = 1'b1;
    join_none

    // Flow W on port 4, between flow X's slots. Its sections in the stalled slots are dropped at
    // release, so its next one must carry the gap mark, which the top takes from the flow field
    // of port 4's descriptors. Each section spans 3 pages, so that its descriptor is sent as two
    // DESCs and the flow field loaded from the first must come through the second unchanged.
    fork
      for (int k = 0; k < 21; k++) begin
        w_section = sb.new_section(4, 300, 'h0A04);
        w_list.push_back(w_section);
        w_burst = sb.new_burst(4, 0);
        w_burst.frames.push_back(sb.whole(w_section, sb.xgem_id(4, 1)));
        send_ending_at(4, w_burst, sb.slot_start_tod(start_slot + 2 + 4 * k) + 24);
      end
    join_none

    // Flow Z on port 3: one section released before slot S, one filed after it
    fork
      begin
        z_before = sb.new_section(3, 70, 'h0B02);
        z_burst = sb.new_burst(3, 0);
        z_burst.frames.push_back(sb.whole(z_before, sb.xgem_id(3, 0)));
        send_ending_at(3, z_burst, sb.slot_start_tod(start_slot + 2) + 24);
        z_dropped = sb.new_section(3, 70, 'h0B02);
        z_burst = sb.new_burst(3, 0);
        z_burst.frames.push_back(sb.whole(z_dropped, sb.xgem_id(3, 0)));
        send_ending_at(3, z_burst, sb.slot_start_tod(start_slot + 9) + 24);
      end
    join_none

    // Port 1: a long section in slot S; port 2: flow Y in the slots after it
    big = sb.new_section(1, 2048, 'h0B00);
    b = sb.new_burst(1, 0);
    b.frames.push_back(sb.whole(big, sb.xgem_id(1, 0)));
    send_ending_at(1, b, sb.slot_start_tod(start_slot + 8) + 24);
    for (int k = 1; k <= 3; k++) begin
      s = sb.new_section(2, 70, 'h0B01);
      b = sb.new_burst(2, 1);
      b.frames.push_back(sb.whole(s, sb.xgem_id(2, 1)));
      send_ending_at(2, b, sb.slot_start_tod(start_slot + 8 + k) + 24);
    end

    // Stop the stream at the first beat of port 1's section in slot S
    wait (m_axis_tvalid === 1'b1 && m_axis_tuser[2:0] == 3'd1);
    tready_mode = 2;
    @(posedge core_clk);
    seen_slot = registered_slot;
    stall_slot = big.r_lo;
    sb.append_check = 1'b1;
    sb.append_n_lo = sb.wrap16(stall_slot + 1);
    sb.append_n_hi = sb.wrap16(seen_slot + 1);
    while (sb.sdiff(sb.slot_now(), seen_slot) < 70)
      #20;

    // Slots S+1 on are started more than GRACE late
    foreach (w_list[i])
      if (w_list[i].ended && !w_list[i].released && w_list[i].fate != NEVER)
        w_filed.push_back(w_list[i]);
    sb.classify_release_late(sb.slot_now(), 4, stall_slot, seen_slot);
    if (z_dropped == null || z_dropped.fate != NEVER)
      sb.fail("flow Z's section after slot S is not certain to be dropped late, so the long section case did not arise");

    // Flow W needs a released section ahead of one certain to be dropped late, so that the
    // scoreboard knows the flow's last SEQ_ID and checks the next section's mark exactly
    w_late = null;
    foreach (w_filed[i])
      if (w_late == null && w_filed[i].fate == NEVER)
        w_late = w_filed[i];
    if (w_late == null || !w_list[0].released)
      sb.fail("flow W has no section certain to be dropped late after a released one, so port 4's drop at release did not arise");
    tready_mode = 0;
    sb.append_n_hi = sb.wrap16(sb.slot_now() + 1);

    // Flow Z's next section is long and follows a two-beat section of port 4 in one slot, so it
    // is taken as soon as its first descriptor lands. The top finds the flow only in the second
    // descriptor, after the first beats have been read, and still every beat must carry the mark.
    z_long = sb.new_section(3, 2048, 'h0B02);
    z_burst = sb.new_burst(3, 0);
    z_burst.frames.push_back(sb.whole(z_long, sb.xgem_id(3, 0)));
    z_ahead = sb.new_section(4, 64, 'h0B03);
    ahead_burst = sb.new_burst(4, 0);
    ahead_burst.frames.push_back(sb.whole(z_ahead, sb.xgem_id(4, 0)));
    z_slot = sb.wrap16(sb.slot_now() + 14);
    watch_port = 3;
    watch_armed = 1'b1;
    fork
      begin
        send_ending_at(3, z_burst, sb.slot_start_tod(z_slot) + 40);
        send_ending_at(4, ahead_burst, sb.slot_start_tod(z_slot) + 16);
      end
    join_none
    for (int k = 0; k < 4; k++) begin
      s = sb.new_section(2, 70, 'h0B01);
      b = sb.new_burst(2, 1);
      b.frames.push_back(sb.whole(s, sb.xgem_id(2, 1)));
      send_ending_at(2, b, sb.slot_start_tod(sb.slot_now() + 2) + 24);
    end
    wait_slots(6);
    sb.append_check = 1'b0;
    wait (flow_x_done);
    finish_checks();
    if (!z_long.released || watch_cycle != z_long.first_cycle)
      sb.fail("the long section of flow Z after the drop at release did not leave as the port's next section");
    else if (!watch_user[3])
      sb.fail("the long section of flow Z after the drop at release left without the gap mark on its first beat");
    if (!z_ahead.released || z_ahead.last_cycle + 1 != z_long.first_cycle)
      sb.fail("the long section of flow Z did not follow port 4's section without an idle cycle, so it was not taken as its first descriptor landed");
    w_after = 1'b0;
    foreach (w_list[i])
      if (w_late != null && w_list[i].id > w_late.id && w_list[i].released)
        w_after = 1'b1;
    if (!w_after)
      sb.fail("flow W released no section after its drop at release, so its gap mark was not checked");
    bad_fcs_frame_ends();
  endtask

  // Prefetch: commits into the slot after a prefetched one, with 64 ns slots and HOLD 2
  task automatic test_prefetch();
    section_c s;
    burst_c b;
    int target;
    int p;
    set_defaults();
    for (int i = 0; i < PORTS; i++) begin
      sb.hold[i] = 2;
      sb.budget[i] = 10;
    end
    power_up(1'b0);
    configure(6, 8);

    // Slot time bits 15:13 at 0b011 here, the other way from the errors run
    late_contexts();
    wait_ports_idle();
    check_certain_late(late_context_list, "frames on every context");
    for (int i = 0; i < 10; i++) begin
      p = i % PORTS;
      target = sb.wrap16(sb.slot_now() + 3);

      // Some slots already hold a section before the late commit lands
      if (i % 3 == 1) begin
        s = sb.new_section((p + 4) % PORTS, 200, 'hD000 + i);
        b = sb.new_burst((p + 4) % PORTS, 0);
        b.frames.push_back(sb.whole(s, sb.xgem_id((p + 4) % PORTS, 0)));
        send_ending_at((p + 4) % PORTS, b, sb.slot_start_tod(target - 1) + 20);
      end
      s = sb.new_section(p, 64 + 8 * i, 'hD100 + i);
      b = sb.new_burst(p, 1);
      b.frames.push_back(sb.whole(s, sb.xgem_id(p, 1)));
      send_ending_at(p, b, sb.slot_start_tod(target) - 40 + 5 * i);
      wait_ports_idle();
    end
    finish_checks();
  endtask

  // Time of day stepped forward by 200 slots, then backward by 30. Forward steps stay below 254
  // slots less HOLD, so that no append falls outside the window while the engine catches up,
  // whose pace the specification leaves open.
  task automatic test_tod_step();
    section_c z;
    burst_c b;
    int slot_before;
    realtime phase_start;
    set_defaults();
    for (int p = 0; p < PORTS; p++) begin
      sb.hold[p] = 7;
      sb.age_limit[p] = 4000;
    end
    power_up(1'b0);
    configure(6, 63);
    frame_ends_behind_whole(4, 24, 1'b1, 4, 16);
    finish_checks();
    $display("tod_step: frame ends behind whole frames took %0.2f us", $realtime / 1000.0);

    // The steps of the time of day start from a core reset, at HOLD 4 and GRACE 8 with
    // AGE_LIMIT 2000 on port 4 alone, so that nothing of the phase above reaches them
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    sb.age_limit[4] = 2000;
    configure(6, 8);
    sb.profile_burst_bytes = 400;
    sb.profile_gap_halves = 100;
    sb.profile_cross_percent = 0;
    sb.profile_jumbo_percent = 0;
    sb.profile_long_max = 400;
    for (int p = 0; p < 4; p++)
      sb.generate_traffic(p, 600.0);
    z = sb.good(4, 600, 0);
    b = sb.new_burst(4, 0);
    b.frames.push_back(sb.fragment_of(z, sb.xgem_id(4, 0), 0, 300, 1'b0));
    sb.enqueue_burst(4, b);
    wait_ports_idle();
    for (int p = 0; p < 4; p++)
      sb.enqueue_burst(p, sb.single_frames(p, 3, '{sb.good(p, 64, 0), sb.good(p, 64, 1)}));
    wait_ports_idle();
    #120;

    // Forward: filed sections are started late and dropped, the open frame ends late
    slot_before = sb.slot_now();
    sb.tod_offset += longint'(200) << sb.slot_shift;
    sb.due_cycle.delete();
    sb.due_last_slot = -1;
    sb.classify_release_late(sb.slot_now(), 4, sb.wrap16(slot_before - 1), slot_before);
    #100;
    b = sb.new_burst(4, 0);
    b.frames.push_back(sb.fragment_of(z, sb.xgem_id(4, 0), 300, z.frame.size() - 300, 1'b1));
    sb.enqueue_burst(4, b);

    // The late starts have dropped every filed section, and the open frame has ended and been
    // dropped, once the pool is idle again after the last fragment
    begin
      realtime step_end;
      step_end = $realtime + 1500.0;
      while (sb.half_q[4].size() != 0)
        #10;
      wait_pool_idle(step_end - $realtime);
    end
    for (int p = 0; p < 4; p++)
      sb.generate_traffic(p, 600.0);
    wait_ports_idle();
    #250;

    // Backward: filed sections wait for their slot, new ones before N are dropped at append
    slot_before = sb.slot_now();
    sb.tod_offset -= longint'(30) << sb.slot_shift;
    sb.epoch++;
    sb.due_cycle.delete();
    sb.due_last_slot = -1;
    sb.append_check = 1'b1;
    sb.append_n_lo = slot_before;
    sb.append_n_hi = sb.wrap16(slot_before + 1);
    for (int p = 0; p < 4; p++)
      sb.generate_traffic(p, 1800.0);
    while (sb.sdiff(sb.slot_now(), slot_before) < 2)
      #20;
    sb.append_check = 1'b0;

    // Frame-end bursts on all eight ports at the shortest HOLD of each slot length that files
    // every section, then below that edge. GRACE 63 keeps the release side from dropping
    // what the wheel filed (200 sections take about 9 slots of 64 ns to stream). The first
    // has a release backlog of 12 two-beat sections a port streaming beside its frame ends,
    // so that the descriptor store takes their writes beside a read every other cycle.
    slot_settings(6, 7, 63);
    commit_burst("hold_7_64ns", 0, 12, 1'b1);
    slot_settings(7, 4, 63);
    commit_burst("hold_4_128ns", 0, 0, 1'b1);
    slot_settings(6, 2, 63);
    commit_burst("hold_2_64ns");
    phase_start = $realtime;
    step_back_open_frames();
    $display("tod_step: backward steps with a frame open on every port took %0.2f us", ($realtime - phase_start) / 1000.0);
    finish_checks();
    frame_end_grants();
  endtask

  // STATUS reads beside the frame-end rounds, stopped before their counter reads
  bit status_probing = 1'b0;
  bit status_probe_busy = 1'b0;

  // Frame ends right behind a few whole short frames, at HOLD 7 with 64 ns slots, GRACE 63 and
  // AGE_LIMIT 4000 (BUDGET stays at 64, above the 35 slots that a frame here spans). Each round opens 25 frames of 60 to 245
  // section bytes (length_min to length_max) on every port (PORT_IDs 0x300 to 0x318), each but its FCS, then sends a burst of
  // whole frames of 60 to 64 bytes and, as soon as the first of them streams, a burst of the 25
  // FCS alone in random order. The whole frames empty the grant queues, so the frame ends wait
  // for the block's one descriptor grant a cycle. No word may be lost. With together set the
  // whole frames lead the closing burst instead, and with offset_ns set the closing burst of
  // round r starts offset_ns + r x offset_step_ns into a slot. +end_rounds, +end_whole_frames,
  // +end_together, +end_offset_ns and +end_offset_step_ns override them.
  task automatic frame_ends_behind_whole(int rounds, int whole_frames, bit together, int offset_ns = -1,
                                        int offset_step_ns = 0, int length_min = 60, int length_max = 245);
    int flows[$];
    int order[CONTEXTS];
    section_c open_list[PORTS][CONTEXTS];
    section_c whole_list[$];
    burst_c bursts[PORTS];
    burst_c b;
    logic [31:0] value;
    bit streaming;
    void'($value$plusargs("end_rounds=%d", rounds));
    void'($value$plusargs("end_offset_ns=%d", offset_ns));
    void'($value$plusargs("end_offset_step_ns=%d", offset_step_ns));
    void'($value$plusargs("end_whole_frames=%d", whole_frames));
    if ($test$plusargs("end_together"))
      together = 1'b1;
    for (int r = 0; r < rounds; r++) begin
      for (int p = 0; p < PORTS; p++) begin
        flows.delete();
        foreach (sb.flow_expected[key])
          if (key >> 16 == p)
            flows.push_back(key & 16'hFFFF);
        for (int i = flows.size(); i < CONTEXTS; i++)
          flows.push_back('hE300 + i);
        b = sb.new_burst(p, 6);
        for (int i = 0; i < CONTEXTS; i++) begin
          open_list[p][i] = sb.new_section(p, $urandom_range(length_min, length_max), flows[i]);
          b.frames.push_back(sb.fragment_of(open_list[p][i], 'h300 + i, 0, open_list[p][i].frame.size() - 4, 1'b0));
        end
        sb.enqueue_burst(p, b);
      end
      wait_ports_idle();

      // Whole frames, then the frame ends in random order
      whole_list.delete();
      for (int p = 0; p < PORTS; p++) begin
        bursts[p] = sb.new_burst(p, 7);
        for (int k = 0; k < whole_frames; k++) begin
          whole_list.push_back(sb.new_section(p, $urandom_range(60, 64), flows[k % CONTEXTS]));
          bursts[p].frames.push_back(sb.whole(whole_list[whole_list.size() - 1], sb.xgem_id(p, 7)));
        end
        if (!together) begin
          sb.enqueue_burst(p, bursts[p]);
          bursts[p] = sb.new_burst(p, 6);
        end
      end
      if (!together) begin
        streaming = 1'b0;
        while (!streaming) begin
          @(posedge core_clk);
          foreach (whole_list[i])
            streaming |= whole_list[i].released || (in_section && current_port == whole_list[i].port);
        end
      end
      if (offset_ns >= 0)
        #(real'(sb.slot_start_tod(sb.wrap16(sb.slot_now() + 1)) + (offset_ns + r * offset_step_ns) % (1 << sb.slot_shift)
                - sb.tod_value($realtime)));
      for (int p = 0; p < PORTS; p++) begin
        foreach (order[i])
          order[i] = i;
        order.shuffle();
        foreach (order[i])
          bursts[p].frames.push_back(sb.fragment_of(open_list[p][order[i]], 'h300 + order[i],
                                                    open_list[p][order[i]].frame.size() - 4, 4, 1'b1));
        sb.enqueue_burst(p, bursts[p]);
      end
      wait_ports_idle();
    end
    #(PORT_SETTLE_NS);
    status_probing = 1'b0;
    wait (!status_probe_busy);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.read(part_addr(p, P_COUNTERS + 4 * C_RX_OVERFLOW), value);
      if (value != 0)
        sb.fail($sformatf("port %0d RX_OVERFLOW = %0d with frame ends behind whole frames", p, value));
    end
    apb.chain_end();

    // Up to 400 sections of up to eight beats take about 30 slots of 64 ns to stream
    drain(32);
  endtask

  task automatic test_frame_ends();
    set_defaults();
    for (int p = 0; p < PORTS; p++) begin
      sb.hold[p] = 7;
      sb.age_limit[p] = 4000;
    end
    power_up(1'b0);
    configure(6, 63);
    frame_ends_behind_whole(4, 6, 1'b0);
    finish_checks();
  endtask

  // Frame ends at the block's grant rate. Four rounds on all eight ports as in the frame-end
  // phase, with six whole frames of 60 to 64 bytes in a burst of their own and sections of 125
  // to 128 bytes, so that each closing FCS opens the frame's second page. The frame ends then
  // need about two descriptors and a page each in about 100 cycles while the top holds plenty
  // of both. No section may be given up.
  task automatic frame_end_grants();
    int length_min = 129;
    int length_max = 132;
    int lowest_pages;
    int lowest_descs;
    logic [31:0] value;
    logic [31:0] status;
    realtime phase_start;
    phase_start = $realtime;
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    for (int p = 0; p < PORTS; p++) begin
      sb.hold[p] = 7;
      sb.budget[p] = 3000;
      sb.age_limit[p] = 4000;
    end
    configure(6, 63);
    void'($value$plusargs("grant_length_min=%d", length_min));
    void'($value$plusargs("grant_length_max=%d", length_max));

    // STATUS read back to back through the rounds, for the lowest free counts
    lowest_pages = IDLE_FREE_PAGES;
    lowest_descs = IDLE_FREE_DESCS;
    status_probing = 1'b1;
    status_probe_busy = 1'b1;
    fork
      begin
        while (status_probing) begin
          apb.read(A_STATUS, status);
          if (int'(status[10:0]) < lowest_pages)
            lowest_pages = int'(status[10:0]);
          if (int'(status[20:12]) < lowest_descs)
            lowest_descs = int'(status[20:12]);
        end
        status_probe_busy = 1'b0;
      end
    join_none
    frame_ends_behind_whole(4, 6, 1'b0, -1, 0, length_min, length_max);
    $display("%s: frame ends at the grant rate: lowest free pages %0d, lowest free descriptors %0d", sb.test_name,
             lowest_pages, lowest_descs);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.read(part_addr(p, P_COUNTERS + 4 * C_BUFFER_DROP), value);
      if (value != 0)
        sb.fail($sformatf("frame ends at the grant rate: port %0d BUFFER_DROP = %0d", p, value));
    end
    apb.chain_end();
    finish_checks();
    $display("%s: frame ends at the block's grant rate took %0.2f us", sb.test_name, ($realtime - phase_start) / 1000.0);
  endtask

  // Frame ends that drop 3- and 4-page sections for a bad FCS on every port at once, at default
  // slot settings with GRACE 63 and BUDGET and AGE_LIMIT at 3000. Rounds 2.6 us apart on all
  // eight ports: a burst of the first fragments of four sections of 260 to 507 bytes (PORT_IDs
  // from 0x2700), each frame but its FCS, and 0.6 us after it a burst of their FCS alone, each
  // with one byte wrong, and four whole sections of 60 to 99 bytes. Six such rounds
  // (+fcs_rounds, +fcs_sections) are followed by one with twelve bad sections a port
  // (+fcs_long_rounds, +fcs_long_sections), because the six lose words only on some seeds
  // when every forwarded clock runs at one frequency.
  // No word may be lost, FCS_ERR must count every bad section, and every good frame must stream.
  int fcs_rounds = 6;
  int fcs_sections = 4;
  int fcs_long_rounds = 1;
  int fcs_long_sections = 12;

  task automatic bad_fcs_frame_ends();
    localparam real ROUND_NS = 2600.0;
    int sections;
    int position;
    section_c s;
    section_c bad[PORTS][CONTEXTS];
    section_c good_list[$];
    burst_c b;
    realtime round_start;
    realtime phase_start;
    void'($value$plusargs("fcs_rounds=%d", fcs_rounds));
    void'($value$plusargs("fcs_sections=%d", fcs_sections));
    void'($value$plusargs("fcs_long_rounds=%d", fcs_long_rounds));
    void'($value$plusargs("fcs_long_sections=%d", fcs_long_sections));
    phase_start = $realtime;
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    for (int p = 0; p < PORTS; p++) begin
      sb.budget[p] = 3000;
      sb.age_limit[p] = 3000;
    end
    configure(8, 63);
    for (int r = 0; r < fcs_rounds + fcs_long_rounds; r++) begin
      round_start = $realtime;
      sections = r < fcs_rounds ? fcs_sections : fcs_long_sections;
      for (int p = 0; p < PORTS; p++) begin
        b = sb.new_burst(p, 4);
        for (int i = 0; i < sections; i++) begin
          s = sb.new_section(p, $urandom_range(260, 507), 'hE700 + i);
          position = s.frame.size() - 1 - $urandom_range(0, 3);
          s.frame[position] = s.frame[position] ^ 8'($urandom_range(1, 255));
          s.fault_mask = 1 << OUT_FCS;
          bad[p][i] = s;
          b.frames.push_back(sb.fragment_of(bad[p][i], 'h2700 + i, 0, bad[p][i].frame.size() - 4, 1'b0));
        end
        sb.enqueue_burst(p, b);
        sb.push_idle(p, int'(600.0 / HALF_NS));
        b = sb.new_burst(p, 4);
        for (int i = 0; i < sections; i++)
          b.frames.push_back(sb.fragment_of(bad[p][i], 'h2700 + i, bad[p][i].frame.size() - 4, 4, 1'b1));
        for (int k = 0; k < 4; k++) begin
          good_list.push_back(sb.new_section(p, $urandom_range(60, 99), 'hE710 + k));
          b.frames.push_back(sb.whole(good_list[good_list.size() - 1], sb.xgem_id(p, 4)));
        end
        sb.enqueue_burst(p, b);
      end
      #(round_start + ROUND_NS - $realtime);
    end
    wait_ports_idle();
    #(PORT_SETTLE_NS);
    for (int p = 0; p < PORTS; p++)
      check_counters_of(p, '{C_RX_OVERFLOW, C_XGEM_HEC, C_BIP, C_FCS, C_FRAMES_OK}, "bad FCS at frame ends");
    finish_checks();
    foreach (good_list[i])
      if (!good_list[i].released)
        sb.fail($sformatf("bad FCS at frame ends: good section %0d (port %0d, flow %h) never left",
                          good_list[i].id, good_list[i].port, good_list[i].pc_id));
    $display("%s: frame ends dropped for a bad FCS took %0.2f us", sb.test_name, ($realtime - phase_start) / 1000.0);
  endtask

  // Backward steps with a frame open on every port. Every port receives the first fragment of
  // a frame early in slot S, the time of day then steps back to the middle of slot S - 1 (then
  // S - 8 in the second round), and the closing fragments come three slots later. HOLD 20 puts
  // every release slot after the next slot to start. No context may age out, since none is more
  // than three slots idle, and every frame must leave in its release slot.
  // The second round's frames file into earlier slots than the first's and leave first, so each
  // round takes a flow of its own. On one flow the SEQ_IDs would leave out of order, and the
  // stream's gap mark rule holds only for a flow whose SEQ_IDs go forward.
  task automatic step_back_open_frames();
    int step_slots[2] = '{1, 8};
    section_c open_list[PORTS];
    int flows[2][PORTS];
    int found;
    burst_c b;
    int slot;
    longint back;
    logic [31:0] value;
    slot_settings(6, 20, 63, 3000);

    // The flow table is full after the frame-end bursts, so each port uses two flows it holds
    for (int p = 0; p < PORTS; p++) begin
      found = 0;
      flows[0][p] = 'hE200 + p;
      flows[1][p] = 'hE210 + p;
      foreach (sb.flow_expected[key])
        if (key >> 16 == p && found < 2) begin
          flows[found][p] = key & 16'hFFFF;
          found++;
        end
    end
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.write(part_addr(p, P_AGE_LIMIT), 200);
      sb.age_limit[p] = 200;
    end
    apb.chain_end();
    foreach (step_slots[r]) begin
      slot = sb.wrap16(sb.slot_now() + 1);
      #(real'(sb.slot_start_tod(slot) + 4 - sb.tod_value($realtime)));
      for (int p = 0; p < PORTS; p++) begin
        open_list[p] = sb.new_section(p, 396, flows[r][p]);
        b = sb.new_burst(p, 5);
        b.frames.push_back(sb.fragment_of(open_list[p], sb.xgem_id(p, 5), 0, 200, 1'b0));
        sb.enqueue_burst(p, b);
      end
      #100;
      back = sb.tod_value($realtime) - (sb.slot_start_tod(sb.wrap16(slot - step_slots[r])) + (1 << (sb.slot_shift - 1)));
      sb.tod_offset -= back;
      sb.epoch++;
      sb.due_cycle.delete();
      sb.due_last_slot = -1;
      wait_slots(3);
      for (int p = 0; p < PORTS; p++) begin
        b = sb.new_burst(p, 5);
        b.frames.push_back(sb.fragment_of(open_list[p], sb.xgem_id(p, 5), 200, open_list[p].frame.size() - 200, 1'b1));
        sb.enqueue_burst(p, b);
      end
    end
    wait_ports_idle();
    #(PORT_SETTLE_NS);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.read(part_addr(p, P_COUNTERS + 4 * C_AGE_OUTS), value);
      if (value != 0)
        sb.fail($sformatf("port %0d AGE_OUTS = %0d after backward steps of the time of day with a frame open",
                          p, value));
    end
    apb.chain_end();
  endtask

  // Registers: values, defaults, the write rule and unmapped addresses
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] shift_before;
    logic [31:0] bursts[PORTS];
    logic [31:0] header_errors[PORTS];
    burst_c b;
    bit error;
    realtime counted_by;
    int bad_shifts[3] = '{5, 11, 15};
    int bad_holds[2] = '{1, 193};
    logic [11:0] unmapped[6] = '{12'h018, 12'h0FC, 12'h3F0, 12'h814, 12'hA60, 12'h806};
    section_c list[$];
    power_up();
    apb.expect_value(A_ID, 32'h4648_5201);
    apb.expect_value(A_CTRL, 0);
    apb.expect_value(A_PORT_EN, 0);
    apb.expect_value(A_SLOT_SHIFT, 8);
    apb.expect_value(A_GRACE, 8);
    wait_pool_idle(200.0);
    apb.check_pool();
    for (int p = 0; p < PORTS; p += 7)
      apb.expect_value(A_QUOTA + 12'(4 * p), 128);

    // Every partition register of every port: its reset value, then each bit the other way
    // with the unused bits set, then the reset value again. HOLD takes two values, because it
    // must stay within 2 to 192.
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.expect_value(part_addr(p, P_CTRL), 0);
      apb.expect_value(part_addr(p, P_HOLD), 4);
      apb.expect_value(part_addr(p, P_BUDGET), 64);
      apb.expect_value(part_addr(p, P_PAGE_CAP), 96);
      apb.expect_value(part_addr(p, P_AGE_LIMIT), 32);
      apb.write(part_addr(p, P_HOLD), 8'hAA);
      apb.expect_value(part_addr(p, P_HOLD), 8'hAA);
      apb.write(part_addr(p, P_HOLD), 8'h53);
      apb.expect_value(part_addr(p, P_HOLD), 8'h53);
      apb.write(part_addr(p, P_BUDGET), ~32'd64);
      apb.write(part_addr(p, P_PAGE_CAP), ~32'd96);
      apb.write(part_addr(p, P_AGE_LIMIT), ~32'd32);
      apb.expect_value(part_addr(p, P_BUDGET), 16'hFFBF);
      apb.expect_value(part_addr(p, P_PAGE_CAP), 11'h79F);
      apb.expect_value(part_addr(p, P_AGE_LIMIT), 16'hFFDF);
      apb.write(part_addr(p, P_HOLD), 4);
      apb.write(part_addr(p, P_BUDGET), 64);
      apb.write(part_addr(p, P_PAGE_CAP), 96);
      apb.write(part_addr(p, P_AGE_LIMIT), 32);
    end
    apb.chain_end();
    for (int k = 0; k < 6; k++)
      apb.expect_value(A_RELEASED + 12'(4 * k), 0);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < COUNTERS; k++)
        apb.expect_value(part_addr(p, P_COUNTERS + 4 * k), 0);
    apb.chain_end();

    // Read and write, unused bits read 0
    apb.write(A_GRACE, 32'h2A);
    apb.expect_value(A_GRACE, 32'h2A);
    apb.write(A_GRACE, 32'hFFFF_FFFF);
    apb.expect_value(A_GRACE, 32'h3F);
    apb.write(A_CTRL, 32'hFFFF_FFFE);
    apb.expect_value(A_CTRL, 0);
    apb.write(part_addr(4, P_CTRL), 32'hFFFF_FFFE);
    apb.expect_value(part_addr(4, P_CTRL), 0);
    apb.expect_value(A_PORT_EN, 0);
    apb.write(A_QUOTA + 12'd28, 32'hFFFF_FFFF);
    apb.expect_value(A_QUOTA + 12'd28, 32'h7FF);
    apb.write(A_QUOTA + 12'd28, 128);
    apb.write(A_QUOTA + 12'd12, 32'h155);
    apb.expect_value(A_QUOTA + 12'd12, 32'h155, 32'h7FF);
    apb.write(A_QUOTA + 12'd12, 128);
    apb.write(part_addr(5, P_PAGE_CAP), 50);
    apb.expect_value(part_addr(5, P_PAGE_CAP), 50, 32'h7FF);
    apb.write(part_addr(5, P_PAGE_CAP), 96);
    apb.write(part_addr(6, P_AGE_LIMIT), 16'h1234);
    apb.expect_value(part_addr(6, P_AGE_LIMIT), 16'h1234, 32'hFFFF);
    apb.write(part_addr(6, P_AGE_LIMIT), 32);
    for (int shift = 6; shift <= 10; shift += 4) begin
      apb.write(A_SLOT_SHIFT, shift);
      apb.expect_value(A_SLOT_SHIFT, shift);
    end
    foreach (bad_holds[i]) begin
      apb.write(part_addr(6, P_HOLD), bad_holds[i], 1'b1);
      apb.expect_value(part_addr(6, P_HOLD), 4);
    end
    apb.write(part_addr(6, P_HOLD), 2);
    apb.expect_value(part_addr(6, P_HOLD), 2);
    apb.write(part_addr(6, P_HOLD), 4);
    apb.write(part_addr(2, P_HOLD), 192);
    apb.expect_value(part_addr(2, P_HOLD), 192, 32'hFF);
    apb.write(part_addr(2, P_HOLD), 4);
    apb.write(part_addr(2, P_BUDGET), 16'hABCD);
    apb.expect_value(part_addr(2, P_BUDGET), 16'hABCD, 32'hFFFF);
    apb.write(part_addr(2, P_BUDGET), 64);

    // Back-to-back accesses
    apb.chain_begin();
    apb.expect_value(A_ID, 32'h4648_5201);
    apb.write(A_GRACE, 5);
    apb.expect_value(part_addr(7, P_HOLD), 4, 32'hFF);
    apb.expect_value(A_GRACE, 5, 32'h3F);
    apb.chain_end();
    apb.expect_value(A_ID, 32'h4648_5201);

    // Slot shift outside 6..10
    apb.read(A_SLOT_SHIFT, shift_before);
    foreach (bad_shifts[i]) begin
      apb.write(A_SLOT_SHIFT, bad_shifts[i], 1'b1);
      apb.expect_value(A_SLOT_SHIFT, shift_before, 32'hF);
    end

    // Unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      apb.access(1'b0, unmapped[i], 0, value, error);
      if (!error || value != 0)
        sb.fail($sformatf("unmapped read of %h: PSLVERR %0d, data %h", unmapped[i], error, value));
      apb.write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb.write(A_ID, 32'h1234_5678);
    apb.expect_value(A_ID, 32'h4648_5201);
    apb.write(A_RELEASED, 32'h1234_5678);
    apb.expect_value(A_RELEASED, 0);
    apb.write(A_STATUS, 32'h0);
    apb.check_pool();
    apb.write(part_addr(1, P_COUNTERS + 4 * C_FRAMES_OK), 32'h55);
    apb.expect_value(part_addr(1, P_COUNTERS + 4 * C_FRAMES_OK), 0);

    // Release is first enabled with the slot shift that the rest of the run keeps, because the
    // outcome of a later change of SLOT_SHIFT on the next slot to be read is not specified.
    apb.write(A_SLOT_SHIFT, 6);
    sb.slot_shift = 6;

    // Write rule: a port enabled
    apb.write(part_addr(3, P_CTRL), 1);
    apb.expect_value(A_PORT_EN, 32'h08, 32'hFF);
    apb.write(A_SLOT_SHIFT, 9, 1'b1);
    apb.write(part_addr(0, P_HOLD), 9, 1'b1);
    apb.expect_value(part_addr(0, P_HOLD), 4, 32'hFF);
    apb.expect_value(A_SLOT_SHIFT, 6, 32'hF);
    apb.write(part_addr(3, P_CTRL), 0);
    apb.expect_value(A_PORT_EN, 0, 32'hFF);

    // Write rule: sections still in the buffer
    apb.write(part_addr(0, P_HOLD), 16);
    apb.write(part_addr(1, P_HOLD), 16);
    sb.hold[0] = 16;
    sb.hold[1] = 16;
    apb.write(A_CTRL, 1);
    apb.write(part_addr(0, P_CTRL), 1);
    apb.write(part_addr(1, P_CTRL), 1);
    sb.port_on[0] = 1'b1;
    sb.port_on[1] = 1'b1;
    apb.expect_value(A_PORT_EN, 32'h03, 32'hFF);
    sb.check_timely = 1'b0;
    sb.enqueue_burst(0, sb.single_frames(0, 0, '{sb.good(0, 300, 0), sb.good(0, 1600, 1)}));
    sb.enqueue_burst(1, sb.single_frames(1, 0, '{sb.good(1, 100, 0), sb.good(1, 70, 1)}));
    wait_ports_idle();
    #300;
    apb.write(part_addr(0, P_CTRL), 0);
    apb.write(part_addr(1, P_CTRL), 0);
    sb.port_on[0] = 1'b0;
    sb.port_on[1] = 1'b0;
    apb.write(A_CTRL, 0);
    apb.read(A_STATUS, value);
    if (value[24] || value[10:0] == 1024)
      sb.fail($sformatf("STATUS %h shows an empty buffer while sections are filed", value));
    apb.write(A_SLOT_SHIFT, 7, 1'b1);
    apb.write(part_addr(1, P_BUDGET), 70, 1'b1);
    apb.expect_value(part_addr(1, P_BUDGET), 64, 32'hFFFF);
    apb.expect_value(A_SLOT_SHIFT, 6, 32'hF);
    apb.write(A_CTRL, 1);
    drain();

    // Write rule: release enabled, with the ports off and the buffer empty
    apb.write(A_SLOT_SHIFT, 9, 1'b1);
    apb.write(part_addr(2, P_HOLD), 9, 1'b1);
    apb.write(part_addr(2, P_BUDGET), 99, 1'b1);
    apb.expect_value(A_SLOT_SHIFT, 6, 32'hF);
    apb.expect_value(part_addr(2, P_HOLD), 4, 32'hFF);
    apb.expect_value(part_addr(2, P_BUDGET), 64, 32'hFFFF);
    apb.write(A_CTRL, 0);
    apb.write(A_SLOT_SHIFT, 6);
    apb.write(part_addr(0, P_HOLD), 4);
    apb.write(part_addr(1, P_HOLD), 4);
    sb.hold[0] = 4;
    sb.hold[1] = 4;

    // All ports enabled
    apb.write(A_CTRL, 1);
    for (int p = 0; p < PORTS; p++) begin
      apb.write(part_addr(p, P_CTRL), 1);
      sb.port_on[p] = 1'b1;
    end
    apb.expect_value(A_PORT_EN, 32'hFF, 32'hFF);
    finish_checks(1'b1);

    // Counters before the test-mode burst below. Where the scoreboard knows a count exactly,
    // the check after the burst starts from that count, and only the others are read.
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      if (sb.counter_lo[p][C_BURSTS] == sb.counter_hi[p][C_BURSTS])
        bursts[p] = sb.counter_lo[p][C_BURSTS];
      else
        apb.read(part_addr(p, P_COUNTERS + 4 * C_BURSTS), bursts[p]);
      if (sb.counter_lo[p][C_XGEM_HEC] == sb.counter_hi[p][C_XGEM_HEC])
        header_errors[p] = sb.counter_lo[p][C_XGEM_HEC];
      else
        apb.read(part_addr(p, P_COUNTERS + 4 * C_XGEM_HEC), header_errors[p]);
    end
    apb.chain_end();

    // Test mode with scan_en at 0: every register runs on scan_clk and every reset
    // synchronizer passes its raw reset, so each partition still answers its registers.
    // test_mode rises just after a falling edge of scan_clk, so that no clock gets an extra
    // rising edge, and the run ends in test mode.
    @(negedge scan_clk);
    #0.5;
    test_mode = 1'b1;
    repeat (4) @(posedge scan_clk);
    apb.expect_value(A_ID, 32'h4648_5201);
    for (int p = 0; p < PORTS; p++)
      apb.expect_value(part_addr(p, P_HOLD), sb.hold[p], 32'hFF);

    // Capture and the receive FIFO run on scan_clk too, with the raw resets, so a short burst
    // on every port bus is counted in BURSTS
    scan_drive = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      b = sb.new_burst(p, 0);
      b.frames.push_back(sb.idle_frame());
      sb.enqueue_burst(p, b);
    end
    scan_bursts();

    // Port 0's count is read until it moves, for at most the 500 ns that the bursts had before,
    // and the others, sent in the same scan_clk cycles, after it
    counted_by = $realtime + 500.0;
    do
      apb.read(part_addr(0, P_COUNTERS + 4 * C_BURSTS), value);
    while (value == bursts[0] && $realtime < counted_by);
    if (value != bursts[0] + 1)
      sb.fail($sformatf("register %h reads %h, expected %h", part_addr(0, P_COUNTERS + 4 * C_BURSTS), value,
                        bursts[0] + 1));
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      if (p != 0)
        apb.expect_value(part_addr(p, P_COUNTERS + 4 * C_BURSTS), bursts[p] + 1);
      apb.expect_value(part_addr(p, P_COUNTERS + 4 * C_XGEM_HEC), header_errors[p]);
    end
    apb.chain_end();
  endtask

  // Port bus on scan_clk: each half is driven a quarter period before the edge that takes it,
  // the rising half of a pair first
  task automatic scan_bursts();
    half_t h;
    bit more;
    do begin
      more = 1'b0;
      for (int e = 0; e < 2; e++) begin
        if (e == 0)
          @(negedge scan_clk);
        else
          @(posedge scan_clk);
        #2.5;
        for (int p = 0; p < PORTS; p++) begin
          if (sb.half_q[p].size() == 0) begin
            phy_data[p] = 16'($urandom);
            phy_start[p] = 1'b0;
            phy_valid[p] = 1'b0;
            continue;
          end
          h = sb.half_q[p].pop_front();
          more = 1'b1;
          phy_data[p] = h.valid ? h.data : 16'($urandom);
          phy_start[p] = h.valid ? h.start : 1'b0;
          phy_valid[p] = h.valid;
          if (h.tag != 0)
            sb.handle_tag(p, h.tag, $realtime);
        end
      end
    end while (more);
  endtask

  // Rx reset of one port in mid-traffic
  task automatic test_reset_rx();
    section_c s;
    burst_c b;
    power_up(1'b0);
    configure(7, 8);

    // Every port: a burst short enough to lie whole in the receive FIFO, read out, then an rx
    // reset. The reset must clear the FIFO's write side as well as its read side, or the read
    // side takes the stale burst again from entry 0 and BURSTS counts it twice.
    for (int p = 0; p < PORTS; p++) begin
      b = sb.new_burst(p, 0);
      b.frames.push_back(sb.idle_frame());
      sb.enqueue_burst(p, b);
    end
    wait_ports_idle();
    #(RX_FLUSH_NS);
    for (int p = 0; p < PORTS; p++) begin
      mute[p] = 1'b1;
      phy_paired[p] = 1'b0;
      phy_valid[p] = 1'b0;
      sb.rx_reset_uncertain(p);
    end
    rx_rst_n = '0;
    #100;
    rx_rst_n = '1;
    unmute_ports();
    #200;
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      apb.expect_value(part_addr(p, P_COUNTERS + 4 * C_BURSTS), 1);
    apb.chain_end();

    sb.profile_cross_percent = 0;
    sb.profile_burst_bytes = 1000;
    for (int p = 0; p < PORTS; p++)
      sb.generate_traffic(p, p == 5 ? 600.0 : 1600.0);

    // Port 2 in the middle of a burst, then a burst at the first allowed cycle
    #500;
    wait (rx_valid[2] === 1'b1);
    #3;
    rx_reset(2, 100.0);
    sb.enqueue_burst(2, sb.single_frames(2, 0, '{sb.good(2, 100, 0), sb.good(2, 300, 1)}));
    sb.generate_traffic(2, 500.0);

    // Port 5 while a frame past eight pages is open across bursts
    while (sb.half_q[5].size() != 0)
      #10;
    s = sb.good(5, 1800, 0);
    b = sb.new_burst(5, 0);
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(5, 0), 0, 1200, 1'b0));
    sb.enqueue_burst(5, b);
    b = sb.new_burst(5, 0);
    b.frames.push_back(sb.fragment_of(s, sb.xgem_id(5, 0), 1200, s.frame.size() - 1200, 1'b1));
    sb.enqueue_burst(5, b);
    while (sb.half_q[5].size() > 200)
      #2;
    rx_reset(5, 100.0);
    sb.enqueue_burst(5, sb.single_frames(5, 1, '{sb.good(5, 100, 0), sb.good(5, 900, 1)}));
    finish_checks();
  endtask

  // Core reset in mid-traffic, with APB accesses in flight, during and right after it
  task automatic test_reset_core();
    logic [31:0] value;
    bit error;
    realtime phase_start;
    set_defaults();
    sb.hold[0] = 6;
    power_up(1'b0);
    configure(7, 8);
    tready_mode = 1;
    tready_percent = 85;
    for (int p = 0; p < PORTS; p++)
      sb.generate_traffic(p, 900.0);
    #500;

    // Access in flight when the reset asserts ends with PSLVERR
    fork
      begin
        apb.access(1'b0, part_addr(3, P_COUNTERS), 0, value, error);
        if (!error)
          sb.fail("APB access in flight across a core reset ended without PSLVERR");
      end
      begin
        wait (apb_bus.penable === 1'b1);
        #1;
        core_reset(100.0);
      end
    join
    wait (core_rst_n === 1'b1);
    #1;
    first_access_after_reset("core reset");
    wait_init_done();
    wait_pool_idle(200.0);
    apb.check_pool();
    apb.expect_value(A_CTRL, 0, 32'h1);
    apb.expect_value(A_PORT_EN, 0, 32'hFF);
    apb.expect_value(part_addr(0, P_HOLD), 4, 32'hFF);
    apb.expect_value(A_RELEASED, 0);
    apb.check_port_counters(1'b0, seed + test_index, 1'b0);

    // Core reset while APB is idle, with an access during it
    wait_ports_idle();
    core_up = 1'b0;
    core_rst_n = 1'b0;
    sb.scoreboard_core_reset();
    #30;
    apb.access(1'b0, A_ID, 0, value, error);
    if (!error)
      sb.fail("APB access during core reset answered without PSLVERR");
    #40;
    core_rst_n = 1'b1;
    first_access_after_reset("core reset");
    wait_init_done();

    tready_mode = 0;
    configure(7, 8);
    core_reset_in_bursts();

    configure(7, 8);
    for (int p = 0; p < PORTS; p++)
      sb.generate_traffic(p, 600.0);
    finish_checks(1'b1);

    phase_start = $realtime;
    answer_across_core_reset();
    $display("reset_core: read answers across a core reset took %0.2f us", ($realtime - phase_start) / 1000.0);
    phase_start = $realtime;
    filed_before_enable();
    $display("reset_core: sections filed before the first release_enable took %0.2f us", ($realtime - phase_start) / 1000.0);
    filed_across_steps();
  endtask

  // Core reset while every port is in the middle of a long burst. The idle reset before it
  // restarted both pointers of every receive FIFO at 0, so 208 words into the burst they stand
  // near 16 of their 32 values. The burst goes on for about 420 words after the reset, and the
  // receive side must take none of it: a receive side that kept running would fill its FIFO
  // while the read side is held, and count the words that it then drops as RX_OVERFLOW.
  task automatic core_reset_in_bursts();
    int halves_before;
    int halves_left;
    for (int p = 0; p < PORTS; p++)
      sb.enqueue_burst(p, sb.single_frames(p, 1, '{sb.good(p, 1400, 2), sb.good(p, 1400, 3)}));
    halves_before = sb.half_q[0].size();
    while (halves_before - sb.half_q[0].size() < 2 * 208)
      #0.5;

    for (int p = 0; p < PORTS; p++) begin
      halves_left = sb.half_q[p].size();
      if (halves_left < 2 * 400 || halves_left > halves_before - 2 * 200)
        sb.fail($sformatf("bench: port %0d is not in the middle of its burst at the core reset (%0d halves left)",
                          p, halves_left));
    end
    core_reset(100.0);

    // Disabled ports count nothing, so every counter of every port reads 0
    wait_init_done();
    wait_ports_idle();
    apb.check_port_counters(1'b1, -1, 1'b0);
    apb.check_pool();
  endtask

  // The whole buffer in use at once. Each port files sections of exactly QUOTA (128) pages and
  // 28 descriptors, which with the grant queues are all 1,024 pages and all 256 descriptors,
  // and HOLD keeps them filed until every port is done. So every page and descriptor number is
  // granted, and the descriptors of each slot are linked in long lists. Run twice, the second
  // fill needs every page that the first one freed.
  task automatic pool_fill();
    int lengths[$];
    int room;
    int site;
    burst_c b;
    wait_ports_idle();
    wait_pool_idle(400.0);
    for (int p = 0; p < PORTS; p++) begin
      lengths.delete();
      repeat (16) lengths.push_back(768);
      repeat (8) lengths.push_back(256);
      repeat (4) lengths.push_back(512);
      lengths.shuffle();
      b = null;
      room = 0;
      site = 0;
      foreach (lengths[i]) begin
        if (room < lengths[i] + 12) begin
          if (b != null)
            sb.enqueue_burst(p, b, 2);
          site = (site + 1) % 4;
          b = sb.new_burst(p, site);
          room = 2400;
        end
        b.frames.push_back(sb.whole(sb.good(p, lengths[i], i % 8), sb.xgem_id(p, site)));
        room -= lengths[i] + 12;
      end
      sb.enqueue_burst(p, b, 2);
    end
  endtask

  // Once every port's last words are processed, all pages and descriptors are held
  task automatic check_pool_full();
    realtime settled;
    logic [31:0] status;
    wait_ports_idle();
    settled = 0.0;
    for (int p = 0; p < PORTS; p++)
      if (last_valid_half[p] + PORT_SETTLE_NS > settled)
        settled = last_valid_half[p] + PORT_SETTLE_NS;
    if (settled > $realtime)
      #(settled - $realtime);
    apb.read(A_STATUS, status);
    if (status[10:0] != 0 || status[20:12] != 0)
      sb.fail($sformatf("STATUS %h: %0d free pages and %0d free descriptors with the whole buffer filled",
                        status, status[10:0], status[20:12]));
  endtask

  // APB reset in the middle of filling the whole buffer: the core keeps its state. The buffer is
  // then filled a second time. HOLD keeps the first sections filed for 6.7 us, about 0.6 us
  // past the check of the full buffer.
  task automatic test_reset_apb();
    logic [31:0] value;
    bit error;
    set_defaults();
    for (int p = 0; p < PORTS; p++)
      sb.hold[p] = 26;
    sb.hold[3] = 27;
    power_up(1'b0);
    configure(8, 8);
    pool_fill();
    #1500;
    fork
      begin
        apb.access(1'b0, part_addr(3, P_HOLD), 0, value, error);
        if (!error && value[7:0] != 27)
          sb.fail($sformatf("access across an APB reset read HOLD %h without PSLVERR", value));
      end
      begin
        wait (apb_bus.penable === 1'b1);
        @(posedge pclk);
        presetn = 1'b0;
      end
    join
    apb.access(1'b0, A_ID, 0, value, error);
    if (!error || value != 0)
      sb.fail($sformatf("APB access during APB reset answered PSLVERR %0d, data %h", error, value));
    #60;
    presetn = 1'b1;
    first_access_after_reset("APB reset");
    apb.expect_value(A_ID, 32'h4648_5201);
    apb.expect_value(part_addr(3, P_HOLD), 27, 32'hFF);
    apb.expect_value(A_CTRL, 1, 32'h1);
    apb.expect_value(A_PORT_EN, 32'hFF, 32'hFF);
    apb.expect_value(A_SLOT_SHIFT, 8, 32'hF);
    check_pool_full();
    finish_checks();

    pool_fill();
    check_pool_full();
    finish_checks();
  endtask

  // Resets at their minimum length: alone and together from a random state in mid-traffic, and
  // over every cycle of a transfer between clocks, the APB handshake on odd seeds and the
  // receive FIFO on even seeds
  localparam real RESET_MIN_NS = 64.0;
  realtime reset_end;
  int age_value[PORTS];
  string early_served[$];

  // Read answer crossing into pclk at a core reset. A read of ID or of a partition's HOLD is
  // answered by the core side, and core_rst_n falls while the acknowledge crosses the pclk
  // synchronizer, at each offset below before the pclk edge at which the bridge takes the
  // answer. That edge comes from an undisturbed read of the same register 19 pclk cycles
  // earlier, which puts core_clk within 7 ps of the same phase, and the edge of the read itself
  // gives the offset that was met. Each read must end with PSLVERR or with the whole value.
  localparam int ANSWER_CALIBRATION_CYCLES = 19;
  real answer_offsets_ns[8] = '{4.0, 3.0, 2.5, 2.0, 1.5, 1.0, 0.5, -0.5};

  task automatic timed_read(input logic [11:0] address, output realtime setup_edge, output realtime answer_edge,
                            output logic [31:0] value, output bit error);
    fork
      apb.access(1'b0, address, 0, value, error);
      begin
        wait (apb_bus.psel === 1'b1 && apb_bus.penable === 1'b0);
        setup_edge = $realtime;
        wait (apb_bus.penable === 1'b1 && apb_bus.pready === 1'b1);
        answer_edge = $realtime;
      end
    join
  endtask

  task automatic answer_across_core_reset();
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    bit error;
    realtime calibration_setup;
    realtime calibration_answer;
    realtime case_setup;
    realtime case_answer;
    realtime reset_fall;
    realtime target;
    real met_ns;
    int whole;
    int refused;
    int window_cases;
    string label;
    whole = 0;
    refused = 0;
    window_cases = 0;
    foreach (answer_offsets_ns[i]) begin
      address = i[0] ? part_addr(i % PORTS, P_HOLD) : A_ID;
      expected = i[0] ? 32'd4 : 32'h4648_5201;
      label = $sformatf("read of %h with core_rst_n falling %0.1f ns before the answer's pclk edge", address,
                        answer_offsets_ns[i]);

      // Undisturbed read, then the same read 19 pclk cycles later
      @(posedge pclk);
      #1;
      timed_read(address, calibration_setup, calibration_answer, value, error);
      if (error || value != expected)
        sb.fail($sformatf("%s: the undisturbed read answered PSLVERR %0d, data %h", label, error, value));
      target = calibration_setup + 10.0 * ANSWER_CALIBRATION_CYCLES - 9.0;
      if (target > $realtime)
        #(target - $realtime);
      else
        sb.fail($sformatf("bench: %s: the undisturbed read ended too late", label));
      fork
        timed_read(address, case_setup, case_answer, value, error);
        begin
          #(calibration_answer + 10.0 * ANSWER_CALIBRATION_CYCLES - answer_offsets_ns[i] - $realtime);
          reset_fall = $realtime;
          core_reset(RESET_MIN_NS);
        end
      join
      met_ns = case_answer - reset_fall;
      if (error) begin
        refused++;
      end else if (value !== expected) begin
        sb.fail($sformatf("%s: answered OKAY with %h, expected the whole value %h or PSLVERR", label, value, expected));
      end else begin
        whole++;
      end
      if (met_ns >= 1.0 && met_ns <= 2.0)
        window_cases++;
      $display("reset_core: %s: met %0.2f ns before it, PSLVERR %0d, data %h", label, met_ns, error, value);
      check_outputs_known(label);
      repeat (4) @(posedge pclk);
    end
    if (window_cases == 0)
      sb.fail("no core reset fell 1 to 2 ns before the pclk edge that takes a read answer, so the case did not arise");
    $display("reset_core: read answers across core_rst_n: %0d whole, %0d PSLVERR, %0d cases 1 to 2 ns before the edge",
             whole, refused, window_cases);
    wait_init_done();
  endtask

  // Sections filed before the first release_enable after core reset. Every port is enabled with
  // release off, and each files one section at HOLD 7 with 64 ns slots (BUDGET stays at 64, far
  // above the 8 slots these sections take). Release is enabled once
  // every release slot lies more than GRACE slots back, so each section must be dropped late and
  // its flow's next section marked. A section left in the wheel would leave a lap later.
  task automatic filed_before_enable();
    section_c first[$];
    section_c next[$];
    section_c s;
    logic [31:0] late;
    logic [31:0] append;
    int start;
    int latest;
    int released;
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    for (int p = 0; p < PORTS; p++)
      sb.hold[p] = 7;
    apb.write(A_SLOT_SHIFT, 6);
    sb.slot_shift = 6;
    sb.grace = 8;
    sb.due_cycle.delete();
    sb.due_last_slot = -1;
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      apb.write(part_addr(p, P_HOLD), sb.hold[p]);
    for (int p = 0; p < PORTS; p++) begin
      apb.write(part_addr(p, P_CTRL), 1);
      sb.port_on[p] = 1'b1;
    end
    apb.chain_end();
    start = sb.slot_now();
    for (int p = 0; p < PORTS; p++) begin
      s = sb.new_section(p, $urandom_range(100, 156), 'hE100 + p);
      first.push_back(s);
      sb.enqueue_burst(p, sb.single_frames(p, 0, '{s}));
    end
    wait_ports_idle();
    latest = first[0].r_hi;
    foreach (first[i])
      if (sb.sdiff(first[i].r_hi, latest) > 0)
        latest = first[i].r_hi;
    while (sb.sdiff(sb.slot_now(), latest) <= sb.grace + 2)
      #20;
    apb.write(A_CTRL, 1);
    sb.classify_release_late(sb.slot_now(), 1, sb.wrap16(start - 1), sb.wrap16(start - 1));
    foreach (first[i])
      if (first[i].fate != NEVER)
        sb.fail($sformatf("bench: section %0d filed before the first release_enable is not certain to be late", first[i].id));

    // The next section of every flow must carry the gap mark
    for (int p = 0; p < PORTS; p++) begin
      s = sb.new_section(p, 100, 'hE100 + p);
      next.push_back(s);
      sb.enqueue_burst(p, sb.single_frames(p, 0, '{s}));
    end
    finish_checks();
    apb.chain_begin();
    apb.read(A_LATE_DROP, late);
    apb.read(A_APPEND_DROP, append);
    apb.chain_end();
    released = 0;
    foreach (first[i])
      released += first[i].released;
    if (late + append + released != first.size())
      sb.fail($sformatf("of %0d sections filed before the first release_enable after core reset, %0d left, %0d were dropped late and %0d at append",
                        first.size(), released, late, append));
    $display("reset_core: sections filed before the first release_enable: %0d released, %0d dropped late, %0d at append",
             released, late, append);
    foreach (next[i])
      if (next[i].released && !next[i].marked)
        sb.fail($sformatf("section %0d (port %0d, flow %h), next after a section filed before the first release_enable, left without the gap mark",
                          next[i].id, next[i].port, next[i].pc_id));
  endtask

  // +step_first_slots and +step_second_slots change the steps, so that the phase can also be
  // seen to pass where N stays within 32,767 slots of the slot time
  int step_first_slots = 32000;
  int step_second_slots = 1000;

  // Sections filed more than 32,767 slots before an enable of release. One section a port is
  // filed with release off (release_first 0, before the first enable after core reset) or with
  // release running at HOLD 20 and then cleared before its slot. The time of day then steps
  // forward by 32,000 slots and by 1,000 more, so that N lies 33,000 slots behind, which the
  // engine would read as 32,536 slots ahead. At the enable every filed section must be dropped
  // late, and the next section of each flow, sent 100 slots later once the engine has caught
  // up, must stream in its slot with the gap mark.
  task automatic enable_after_steps(bit release_first);
    section_c first[$];
    section_c next[$];
    section_c s;
    logic [31:0] late;
    logic [31:0] append;
    logic [31:0] released;
    int key;
    string label;
    label = release_first ? "release cleared across forward steps" : "forward steps before the first release_enable";
    core_reset(100.0);
    wait_init_done();
    set_defaults();
    for (int p = 0; p < PORTS; p++) begin
      sb.hold[p] = release_first ? 20 : 7;
      sb.budget[p] = 3000;
    end
    if (release_first) begin
      configure(6, 8);
    end else begin
      apb.write(A_SLOT_SHIFT, 6);
      sb.slot_shift = 6;
      sb.grace = 8;
      sb.due_cycle.delete();
      sb.due_last_slot = -1;
      apb.chain_begin();
      for (int p = 0; p < PORTS; p++) begin
        apb.write(part_addr(p, P_HOLD), sb.hold[p]);
        apb.write(part_addr(p, P_BUDGET), sb.budget[p]);
      end
      for (int p = 0; p < PORTS; p++) begin
        apb.write(part_addr(p, P_CTRL), 1);
        sb.port_on[p] = 1'b1;
      end
      apb.chain_end();
    end
    for (int p = 0; p < PORTS; p++) begin
      s = sb.new_section(p, $urandom_range(100, 156), 'hE500 + 16 * release_first + p);
      first.push_back(s);
      sb.enqueue_burst(p, sb.single_frames(p, 0, '{s}));
    end
    wait_ports_idle();
    #(PORT_SETTLE_NS);
    if (release_first)
      apb.write(A_CTRL, 0);
    foreach (first[i])
      if (release_first && (first[i].released || sb.sdiff(sb.slot_now(), first[i].r_lo) >= 0))
        sb.fail($sformatf("bench: section %0d reached its slot before release was cleared", first[i].id));

    // Two forward steps, then the enable
    sb.tod_offset += longint'(step_first_slots) << sb.slot_shift;
    sb.due_cycle.delete();
    sb.due_last_slot = -1;
    #200;
    sb.tod_offset += longint'(step_second_slots) << sb.slot_shift;
    sb.due_cycle.delete();
    sb.due_last_slot = -1;
    #200;
    // Filed sections now lie more than 32,767 slots back, so they leave the expected lists, and
    // one that streams meets no match
    foreach (first[i]) begin
      first[i].fate = NEVER;
      first[i].dropped = 1'b1;
      foreach (sb.expected[first[i].port][k])
        if (sb.expected[first[i].port][k] == first[i]) begin
          sb.expected[first[i].port].delete(k);
          break;
        end
      key = (first[i].port << 16) | first[i].pc_id;
      sb.flow_top_drop[key] = 1'b1;
    end
    sb.top_late_lo += first.size();
    sb.top_late_hi += first.size();
    apb.write(A_CTRL, 1);

    wait_slots(100);
    apb.chain_begin();
    apb.read(A_LATE_DROP, late);
    apb.read(A_APPEND_DROP, append);
    apb.read(A_RELEASED, released);
    apb.chain_end();
    if (late != first.size() || append != 0 || released != 0)
      sb.fail($sformatf("%s: 100 slots after the enable LATE_DROP = %0d, APPEND_DROP = %0d and RELEASED = %0d, expected %0d, 0 and 0",
                        label, late, append, released, first.size()));
    for (int p = 0; p < PORTS; p++) begin
      s = sb.new_section(p, 100, first[p].pc_id);
      next.push_back(s);
      sb.enqueue_burst(p, sb.single_frames(p, 0, '{s}));
    end
    finish_checks();
    foreach (next[i])
      if (!next[i].released)
        sb.fail($sformatf("%s: section %0d (port %0d, flow %h), sent 100 slots after the enable, never left",
                          label, next[i].id, next[i].port, next[i].pc_id));
      else if (!next[i].marked)
        sb.fail($sformatf("%s: section %0d (port %0d, flow %h), next after a late drop, left without the gap mark",
                          label, next[i].id, next[i].port, next[i].pc_id));
  endtask

  task automatic filed_across_steps();
    realtime phase_start;
    void'($value$plusargs("step_first_slots=%d", step_first_slots));
    void'($value$plusargs("step_second_slots=%d", step_second_slots));
    phase_start = $realtime;
    enable_after_steps(1'b0);
    enable_after_steps(1'b1);
    $display("%s: sections filed across forward steps of %0d and %0d slots took %0.2f us", sb.test_name,
             step_first_slots, step_second_slots, ($realtime - phase_start) / 1000.0);
  endtask

  task automatic test_reset_min();
    set_defaults();
    if (seed % 2 == 1) begin
      resets_from_random_state();
      apb_handshake_sweep();
    end else begin
      power_up(1'b0);
      rx_fifo_sweep();
      drop_rx_case();
      drop_core_case();
    end
    finish_checks();

    // Wrong answers in the first four pclk edges after a reset are collected and fail the run
    // here, after the whole sweep
    foreach (early_served[i])
      $display("reset_min: %s", early_served[i]);
    if (early_served.size() != 0)
      sb.fail($sformatf("%0d accesses in the first four pclk edges after a reset were answered wrongly, first: %s",
                        early_served.size(), early_served[0]));
  endtask

  task automatic resets_from_random_state();
    logic [31:0] value;
    bit error;
    int port;
    for (int p = 0; p < PORTS; p++)
      sb.hold[p] = $urandom_range(2, 12);
    power_up(1'b0);
    configure($urandom_range(6, 8), $urandom_range(8, 63));
    tready_mode = 1;
    tready_percent = $urandom_range(50, 100);
    for (int p = 0; p < PORTS; p++)
      sb.generate_traffic(p, $urandom_range(300, 1000));
    #($urandom_range(100, 800));

    // Each alone in mid-traffic
    port = $urandom_range(0, PORTS - 1);
    rx_reset(port, RESET_MIN_NS);
    sb.generate_traffic(port, 300.0);
    #($urandom_range(20, 200));
    fork
      apb.access(1'b0, part_addr($urandom_range(0, 7), P_HOLD), 0, value, error);
      begin
        #($urandom_range(1, 40));
        presetn = 1'b0;
        #(RESET_MIN_NS);
        presetn = 1'b1;
      end
    join
    first_access_after_reset("APB reset");
    apb.expect_value(A_CTRL, 1);
    #($urandom_range(20, 200));
    core_reset(RESET_MIN_NS);
    first_access_after_reset("core reset");
    wait_init_done();
    wait_ports_idle();
    apb.check_pool();

    // All together
    tready_mode = 0;
    set_defaults();
    configure(8, 8);
    for (int p = 0; p < PORTS; p++)
      sb.generate_traffic(p, 400.0);
    #($urandom_range(100, 350));
    for (int p = 0; p < PORTS; p++) begin
      mute[p] = 1'b1;
      sb.half_q[p].delete();
      phy_paired[p] = 1'b0;
      phy_valid[p] = 1'b0;
    end
    core_up = 1'b0;
    rx_rst_n = '0;
    presetn = 1'b0;
    core_rst_n = 1'b0;
    sb.scoreboard_core_reset();
    #(RESET_MIN_NS);
    rx_rst_n = '1;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    fork
      unmute_ports();
    join_none
    first_access_after_reset("all resets");
    wait_init_done();
    wait_pool_idle(200.0);
    apb.check_pool();
  endtask

  // Kinds of reset in the sweeps
  localparam int SWEEP_APB = 0;
  localparam int SWEEP_RX = 0;
  localparam int SWEEP_CORE = 1;
  localparam int SWEEP_BOTH = 2;

  function automatic string sweep_name(int kind, bit fifo);
    case (kind)
      SWEEP_CORE: return "core_rst_n";
      SWEEP_BOTH: return fifo ? "rx_rst_n and core_rst_n" : "presetn and core_rst_n";
      default: return fifo ? "rx_rst_n" : "presetn";
    endcase
  endfunction

  task automatic check_outputs_known(string where);
    if ($isunknown({m_axis_tvalid, apb_bus.pready, apb_bus.pslverr, apb_bus.prdata, scan_out}))
      sb.fail($sformatf("an output is unknown after %s", where));
  endtask

  // APB handshake. One partition write is followed from the pclk edge that starts its setup
  // phase (E0). The bridge takes the setup at E1 and raises its request at E2, the request
  // crosses three core_clk stages, the partition answers, and the acknowledge rises before
  // edge D - 4 and crosses three pclk stages, so the answer shows at edge D, found by one
  // access without reset. The request then falls at D - 1, the acknowledge follows it down
  // within a few core cycles and is out of the pclk synchronizer by D + 3. A reset of 64 ns
  // starts 0.1 ns after every pclk edge from E0 to D + 3, and for core_rst_n after every
  // core_clk edge from E2 to D - 4, where the core side takes the request and answers, and
  // from D - 1 to D, where it drops the acknowledge. Outside those the core side is idle or
  // holds its acknowledge, so only the pclk edge decides the outcome.

  task automatic sweep_reset(int kind);
    if (kind != SWEEP_APB) begin
      core_up = 1'b0;
      core_rst_n = 1'b0;
      sb.scoreboard_core_reset();
    end
    if (kind != SWEEP_CORE)
      presetn = 1'b0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    reset_end = $realtime;
  endtask

  // Return in the pclk cycle before edge k after the reset ended, so that an access called
  // now begins its setup phase at edge k (pclk rises at 5 ns and every 10 ns after)
  task automatic before_pclk_edge(int k, output bit on_time);
    realtime first_edge;
    realtime target;
    first_edge = 10.0 * $floor((reset_end - 5.0) / 10.0) + 15.0;
    target = first_edge + 10.0 * (k - 1) - 5.0;
    if (target > $realtime)
      #(target - $realtime);
    on_time = ($realtime < first_edge + 10.0 * (k - 1));
  endtask

  task automatic handshake_case(int kind, int case_index, int pclk_edges, int core_edges, int done_edge);
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit write_error;
    bit passed;
    int p;
    int written;
    int early_edge;
    int served_edge;
    bit on_time;
    realtime asserted;
    realtime answered;
    string label;
    p = case_index % PORTS;
    written = 'h1000 + case_index;
    label = $sformatf("%s at pclk edge %0d + %0d core edges of a partition write", sweep_name(kind, 1'b0),
                      pclk_edges, core_edges);

    // The write in flight and the reset
    fork
      begin
        apb.access(1'b1, part_addr(p, P_AGE_LIMIT), written, unused, write_error);
        answered = $realtime;
      end
      begin
        wait (apb_bus.psel === 1'b1 && apb_bus.penable === 1'b0);
        repeat (pclk_edges) @(posedge pclk);
        repeat (core_edges) @(posedge core_clk);
        #0.1;
        asserted = $realtime;
        sweep_reset(kind);
      end
    join

    // An OKAY answer must come before the reset reaches the bridge, two pclk edges after it
    // starts, and PSLVERR only after the reset started
    if (!write_error && answered > asserted + 20.0)
      sb.fail($sformatf("%s: the write answered OKAY %0.1f ns after the reset started", label, answered - asserted));
    if (write_error && answered < asserted)
      sb.fail($sformatf("%s: the write answered PSLVERR before the reset", label));
    check_outputs_known(label);

    // PSLVERR for a setup phase that begins at one of the first two pclk edges after the
    // reset, and service from the third. The early access takes three edges, so after those
    // at edges 3 and 4 the read begins at edge 6 or 7.
    early_edge = 1 + case_index % 4;
    before_pclk_edge(early_edge, on_time);
    if (!on_time)
      sb.fail($sformatf("bench: %s: pclk edge %0d after the reset has passed", label, early_edge));
    apb.access(1'b0, A_ID, 0, value, error);
    if (early_edge <= 2 && !error)
      early_served.push_back($sformatf("%s: an access beginning at pclk edge %0d after the reset answered OKAY (data %h)",
                                       label, early_edge, value));
    if (early_edge >= 3 && (error || value != 32'h4648_5201))
      early_served.push_back($sformatf("%s: an access beginning at pclk edge %0d after the reset answered PSLVERR %0d, data %h",
                                       label, early_edge, error, value));
    served_edge = early_edge + 3 > 5 ? early_edge + 3 : 5;
    before_pclk_edge(served_edge, on_time);
    if (!on_time && error)
      sb.fail($sformatf("bench: %s: pclk edge %0d after the reset has passed", label, served_edge));
    apb.access(1'b0, part_addr(p, P_AGE_LIMIT), 0, value, error);
    if (error)
      sb.fail($sformatf("%s: the read beginning at pclk edge %0d after the reset answered PSLVERR", label,
                        served_edge));

    // A core reset clears the register, so a write taken after it would be a request left from
    // before. An APB reset keeps a write that reached the core side, which it certainly did when
    // the reset reached the bridge after E2, and never one cut before E1.
    if (kind != SWEEP_APB) begin
      if (value[15:0] != 32)
        sb.fail($sformatf("%s: AGE_LIMIT of port %0d reads %0d after the core reset, expected 32", label, p,
                          value[15:0]));
      age_value[p] = 32;
    end else begin
      passed = (pclk_edges >= 2) || !write_error;
      if (value[15:0] != written && (passed || value[15:0] != age_value[p]))
        sb.fail($sformatf("%s: AGE_LIMIT of port %0d reads %h, expected %h%s", label, p, value[15:0], written,
                          passed ? "" : $sformatf(" or %h", age_value[p])));
      age_value[p] = value[15:0];
    end
    check_outputs_known(label);
  endtask

  task automatic apb_handshake_sweep();
    logic [31:0] unused;
    bit error;
    realtime start;
    int done_edge;
    int cases;
    int case_index;
    int window_edges;

    // Calibration: the edge at which the answer of an undisturbed partition write shows
    wait_ports_idle();
    fork
      apb.access(1'b1, part_addr(0, P_AGE_LIMIT), 32, unused, error);
      begin
        wait (apb_bus.psel === 1'b1 && apb_bus.penable === 1'b0);
        start = $realtime;
        wait (apb_bus.penable === 1'b1 && apb_bus.pready === 1'b1);
        @(posedge pclk);
        done_edge = $rtoi(($realtime - start + 1.0) / 10.0);
      end
    join
    if (done_edge < 7 || done_edge > 12)
      sb.fail($sformatf("bench: the partition write answered at pclk edge %0d, outside 7 to 12", done_edge));
    for (int p = 0; p < PORTS; p++)
      age_value[p] = 32;

    case_index = 0;
    for (int kind = SWEEP_APB; kind <= SWEEP_BOTH; kind++) begin
      cases = 0;
      for (int e = 0; e <= done_edge + 3; e++) begin
        handshake_case(kind, case_index++, e, 0, done_edge);
        cases++;
      end
      if (kind != SWEEP_APB) begin
        window_edges = $rtoi($ceil(10.0 * (done_edge - 6) / core_period));
        for (int c = 1; c <= window_edges; c++) begin
          handshake_case(kind, case_index++, 2, c, done_edge);
          cases++;
        end
        window_edges = $rtoi($ceil(10.0 / core_period));
        for (int c = 1; c <= window_edges; c++) begin
          handshake_case(kind, case_index++, done_edge - 1, c, done_edge);
          cases++;
        end
      end
      $display("reset_min: %s swept over %0d cycles of the APB handshake (answer at pclk edge %0d)",
               sweep_name(kind, 1'b0), cases, done_edge);
    end

    // The core side has been reset, so wait for its sweep and check the settings
    wait_init_done();
    apb.check_pool();
    apb.expect_value(A_CTRL, 0, 32'h1);
    apb.expect_value(A_PORT_EN, 0, 32'hFF);
    for (int p = 0; p < PORTS; p++)
      apb.expect_value(part_addr(p, P_AGE_LIMIT), 32, 32'hFFFF);
  endtask

  // Receive FIFO crossing. A port sends a burst of one frame, and the reset starts a number of
  // steps of 161 ps (an eighth of rx_fwd_clk) after the capture edge of the frame's last half.
  // The last word passes the pin and half registers, the packer and the word register and is
  // written 28 steps later, its write pointer crosses three core_clk stages, the empty flag
  // falls, the word is read, and the read pointer crosses three rx_fwd_clk stages back to the
  // full flag at about step 84. The trailer word follows 8 steps behind, and the core_clk
  // edges fall up to 6 steps later on other ports, so the window runs from one rx_fwd_clk
  // cycle before the last half to step 103.
  localparam real STEP_NS = HALF_NS / 4.0;
  localparam int FIFO_FIRST_STEP = -8;
  localparam int FIFO_LAST_STEP = 103;
  localparam int CORE_OFFSET_STRIDE = 5;

  // Capture edge of a frame's last half, from that of its first (XGEM header word A)
  function automatic realtime last_half_time(section_c s);
    return s.t_first + (3 + 2 * ((s.frame.size() + 3) / 4)) * HALF_NS;
  endfunction

  function automatic void check_last_half(section_c s, string label);
    if (s.ended && (s.t_end - last_half_time(s) > 0.01 || last_half_time(s) - s.t_end > 0.01))
      sb.fail($sformatf("bench: %s: the last half was driven at %0.3f ns, not %0.3f ns", label, s.t_end,
                        last_half_time(s)));
  endfunction

  // rx reset of one port at an offset from its frame's last half, then a burst at the first
  // allowed half, which must arrive whole
  task automatic fifo_rx_case(int p, int offset);
    section_c s;
    realtime target;
    s = sb.good(p, 64, p % 4);
    sb.enqueue_burst(p, sb.single_frames(p, 0, '{s}), 2);
    while (!s.started)
      @(posedge rx_fwd_clk[p]);
    target = last_half_time(s) + offset * STEP_NS + 0.05;
    if (target <= $realtime)
      sb.fail($sformatf("bench: port %0d, offset %0d: the reset time has passed", p, offset));
    else
      #(target - $realtime);
    rx_reset(p, RESET_MIN_NS);
    check_outputs_known($sformatf("rx_rst_n of port %0d at step %0d of the receive FIFO", p, offset));
    check_last_half(s, $sformatf("port %0d", p));
    sb.enqueue_burst(p, sb.single_frames(p, 1, '{sb.good(p, 100, 4 + p % 4)}), 2);
  endtask

  // One core reset, alone or with every rx reset, at eight offsets: port p's burst is delayed
  // by whole rx_fwd_clk cycles, and the ports' clocks lie an eighth of a period apart, so
  // offset first + 5q (q = 0 to 7) falls on port (42 - 5q) mod 8.
  task automatic fifo_core_round(int kind, int first, int round, bit wait_release = 1'b1);
    section_c s[PORTS];
    int offset[PORTS];
    int p;
    int pad;
    realtime reset_at;
    realtime started;
    bit all_started;
    string label;
    wait_ports_idle();
    @(posedge rx_fwd_clk[0]);
    #0.88;
    for (int q = 0; q < PORTS; q++) begin
      p = (42 - CORE_OFFSET_STRIDE * q) % PORTS;
      offset[p] = first + CORE_OFFSET_STRIDE * q;
      pad = (42 - CORE_OFFSET_STRIDE * q - p) / PORTS;
      sb.push_idle(p, 2 * pad);
      s[p] = sb.good(p, 64, p % 4);
      sb.enqueue_burst(p, sb.single_frames(p, 0, '{s[p]}), 2);
    end
    do begin
      @(posedge rx_fwd_clk[0]);
      all_started = 1'b1;
      for (int i = 0; i < PORTS; i++)
        all_started &= s[i].started;
    end while (!all_started);
    reset_at = last_half_time(s[0]) + offset[0] * STEP_NS + 0.05;
    for (int i = 0; i < PORTS; i++)
      if (reset_at - last_half_time(s[i]) - offset[i] * STEP_NS - 0.05 > 0.01
          || last_half_time(s[i]) + offset[i] * STEP_NS + 0.05 - reset_at > 0.01)
        sb.fail($sformatf("bench: port %0d misses its offset %0d by %0.3f ns", i, offset[i],
                          reset_at - last_half_time(s[i]) - offset[i] * STEP_NS - 0.05));
    if (reset_at <= $realtime)
      sb.fail("bench: the core reset time has passed");
    else
      #(reset_at - $realtime);
    label = $sformatf("%s at steps %0d to %0d of the receive FIFO", sweep_name(kind, 1'b1), first,
                      first + CORE_OFFSET_STRIDE * (PORTS - 1));

    // The reset, and at the first allowed half a burst that the disabled ports must discard
    if (kind == SWEEP_BOTH) begin
      for (int i = 0; i < PORTS; i++) begin
        mute[i] = 1'b1;
        sb.half_q[i].delete();
        phy_paired[i] = 1'b0;
        phy_valid[i] = 1'b0;
      end
      rx_rst_n = '0;
    end
    core_reset(RESET_MIN_NS);
    rx_rst_n = '1;
    if (kind == SWEEP_BOTH)
      unmute_ports();
    for (int i = 0; i < PORTS; i++) begin
      check_last_half(s[i], label);
      sb.enqueue_burst(i, sb.single_frames(i, 2, '{sb.good(i, 80, 8)}), 2);
    end
    check_outputs_known(label);

    // Counters at zero (RX_OVERFLOW of half the ports in turn), read while the top still sweeps
    // the wheel, then init_done, the pool whole, and every port takes a burst again
    wait_ports_idle();
    bridge_ready();
    apb.chain_begin();
    for (int i = 4 * (round % 2); i < 4 * (round % 2) + 4; i++)
      apb.expect_value(part_addr(i, P_COUNTERS + 4 * C_RX_OVERFLOW), 0);
    apb.expect_value(part_addr(round % PORTS, P_COUNTERS + 4 * C_BURSTS), 0);
    apb.chain_end();
    wait_init_done();
    apb.check_pool();
    configure(6, 8);
    for (int i = 0; i < PORTS; i++)
      sb.enqueue_burst(i, sb.single_frames(i, 3, '{sb.good(i, 90, 9)}), 2);
    wait_ports_idle();
    if (wait_release)
      drain(1, 4000);
  endtask

  task automatic rx_fifo_sweep();
    int round;
    set_defaults();
    configure(6, 8);

    // rx_rst_n alone: each port its own offset, every step of the window
    for (int first = FIFO_FIRST_STEP; first <= FIFO_LAST_STEP; first += PORTS) begin
      fork
        fifo_rx_case(0, first);
        fifo_rx_case(1, first + 1);
        fifo_rx_case(2, first + 2);
        fifo_rx_case(3, first + 3);
        fifo_rx_case(4, first + 4);
        fifo_rx_case(5, first + 5);
        fifo_rx_case(6, first + 6);
        fifo_rx_case(7, first + 7);
      join
    end
    $display("reset_min: rx_rst_n swept over %0d steps of the receive FIFO, eight ports at a time",
             FIFO_LAST_STEP - FIFO_FIRST_STEP + 1);
    wait_ports_idle();
    drain(1, 4000);

    // core_rst_n alone and with rx_rst_n: every fifth step, so every cycle of both clocks
    round = 0;
    for (int kind = SWEEP_CORE; kind <= SWEEP_BOTH; kind++) begin
      for (int first = FIFO_FIRST_STEP; first <= FIFO_LAST_STEP; first += CORE_OFFSET_STRIDE * PORTS)
        fifo_core_round(kind, first, round++, !(kind == SWEEP_BOTH && first + CORE_OFFSET_STRIDE * PORTS > FIFO_LAST_STEP));
      $display("reset_min: %s swept over steps %0d to %0d of the receive FIFO in steps of %0d",
               sweep_name(kind, 1'b1), FIFO_FIRST_STEP, FIFO_LAST_STEP, CORE_OFFSET_STRIDE);
    end
  endtask

  // Resets at a QUOTA stop. With QUOTA at 1 a port gets no page past the eight in its grant
  // queue, so a frame of more than eight pages waits for its ninth page. The port must not hold
  // its bus for it: once the receive FIFO reaches its mark the frame is given up, counted in
  // BUFFER_DROP, and every later word is taken. An rx reset and a core reset then meet the
  // stream of words behind the frame given up, and RX_OVERFLOW must stay at 0 through both,
  // with the 25 words into the emptied FIFO after the rx reset all taken.
  localparam int STALL_BYTES = 1240;
  localparam int QUOTA_STOP_WORD = 2 + 8 * 32 + RX_OVERFLOW_SLACK;
  localparam int STREAM_WORDS = 13;
  localparam int STREAM_BEFORE = 11;
  localparam int REFILL_WORDS = 25;

  // Later even seeds move both resets by one more step against core_clk, and swap the two kinds
  // of the core case between the odd and the even ports
  function automatic int drop_shift();
    return (seed / 2 + 5) % 6;
  endfunction

  function automatic bit drop_swap();
    return (seed / 2 + 1) % 2;
  endfunction

  task automatic set_quotas(int quota);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++)
      apb.write(A_QUOTA + 12'(4 * p), quota);
    apb.chain_end();
  endtask

  // A frame that stops at a QUOTA of 1 in its ninth page and must be given up whole
  function automatic section_c stall_frame(int p);
    section_c s;
    s = sb.good(p, STALL_BYTES, 5 + p % 3);
    s.fault_mask = 1 << OUT_BUFFER;
    sb.enqueue_burst(p, sb.single_frames(p, 2, '{s}), 2);
    return s;
  endfunction

  // Capture time of the last half of word i of a frame, counted from XGEM header word A
  function automatic realtime frame_word_time(section_c s, int i);
    return s.t_first + (2 * i + 1) * HALF_NS;
  endfunction

  function automatic int steps_of(realtime t);
    return $rtoi(t / STEP_NS);
  endfunction

  // With after_stall set, each port's stall frame must be over and its count across
  task automatic read_overflow(output int value[PORTS], input bit after_stall = 1'b0);
    logic [31:0] data;
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      if (after_stall && (sb.half_q[p].size() != 0 || sb.trailer_time[p] > $realtime - 20.0))
        sb.fail($sformatf("bench: port %0d is still sending its stall frame at its RX_OVERFLOW read", p));
      apb.read(part_addr(p, P_COUNTERS + 4 * C_RX_OVERFLOW), data);
      value[p] = int'(data);
    end
    apb.chain_end();
  endtask

  // rx_rst_n of every port at once, in a stream of words behind the frame that each port gave
  // up at its QUOTA, and a burst into the emptied FIFO. Then the QUOTA is restored, and the next
  // burst's section must leave whole.
  task automatic drop_rx_case();
    section_c s[PORTS];
    int count_before[PORTS];
    int count_after[PORTS];
    int lo;
    int hi;
    int lo_sum;
    int hi_sum;
    int rise_sum;
    realtime reset_at;
    realtime age;
    realtime oldest;
    logic [31:0] given_up[PORTS];
    string label;
    label = "rx_rst_n in a stream of words behind a frame given up at the QUOTA";

    // Each port's stall frame starts as soon as its QUOTA is written, and its count is read
    // when the frame is over, which the order of the accesses gives
    wait_ports_idle();
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.write(A_QUOTA + 12'(4 * p), 1);
      s[p] = stall_frame(p);
    end
    apb.chain_end();
    read_overflow(count_before, 1'b1);
    apb.chain_begin();
    for (int p = 0; p < PORTS; p++) begin
      apb.read(part_addr(p, P_COUNTERS + 4 * C_BUFFER_DROP), given_up[p]);
      if (count_before[p] != 0)
        sb.fail($sformatf("%s: port %0d lost %0d words of the frame that waited at its QUOTA", label, p, count_before[p]));
      if (given_up[p] == 0)
        sb.fail($sformatf("%s: port %0d gave up no frame at its QUOTA of 1 (BUFFER_DROP 0)", label, p));
    end
    apb.chain_end();

    // The stream, every word of it taken, and the reset after word STREAM_BEFORE - 1 of port 0
    @(posedge rx_fwd_clk[0]);
    #0.88;
    for (int p = 0; p < PORTS; p++)
      sb.push_stream(p, STREAM_WORDS);
    while (sb.half_q[PORTS - 1].size() == 2 * STREAM_WORDS)
      @(posedge rx_fwd_clk[0]);
    reset_at = sb.mark_time[0] + (2 * STREAM_BEFORE - 1) * HALF_NS + drop_shift() * STEP_NS + 0.05;
    if (reset_at <= $realtime)
      sb.fail($sformatf("bench: %s: the reset time has passed", label));
    else
      #(reset_at - $realtime);
    for (int p = 0; p < PORTS; p++) begin
      mute[p] = 1'b1;
      sb.half_q[p].delete();
      phy_paired[p] = 1'b0;
      phy_valid[p] = 1'b0;
      sb.rx_reset_uncertain(p);
    end
    rx_rst_n = '0;
    #(RESET_MIN_NS);
    rx_rst_n = '1;
    unmute_ports();
    check_outputs_known(label);
    bridge_ready();

    // Words sampled at least 5 cycles before the reset are counted, and none within 3.5
    read_overflow(count_after);
    lo_sum = 0;
    hi_sum = 0;
    rise_sum = 0;
    oldest = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      lo = 0;
      hi = 0;
      age = reset_at - (sb.mark_time[p] + HALF_NS);
      if (p == 0 || age < oldest)
        oldest = age;
      if (count_after[p] - count_before[p] < lo || count_after[p] - count_before[p] > hi)
        sb.fail($sformatf("%s: port %0d RX_OVERFLOW rose from %0d by %0d, expected %0d..%0d", label, p,
                          count_before[p], count_after[p] - count_before[p], lo, hi));
      lo_sum += lo;
      hi_sum += hi;
      rise_sum += count_after[p] - count_before[p];
    end
    $display("reset_min: %s, at every step from 0 to %0d before it: RX_OVERFLOW rose by %0d over the ports, %0d..%0d expected",
             label, steps_of(oldest), rise_sum, lo_sum, hi_sum);

    // The next burst, every word of it taken
    @(posedge rx_fwd_clk[0]);
    #0.88;
    for (int p = 0; p < PORTS; p++)
      sb.push_stream(p, REFILL_WORDS);
    wait_ports_idle();
    #20;
    count_before = count_after;
    read_overflow(count_after);
    for (int p = 0; p < PORTS; p++)
      if (count_after[p] != count_before[p])
        sb.fail($sformatf("%s: port %0d RX_OVERFLOW rose by %0d in the next burst of %0d words, expected %0d", label, p,
                          count_after[p] - count_before[p], REFILL_WORDS, 0));

    set_quotas(128);
    for (int p = 0; p < PORTS; p++)
      sb.enqueue_burst(p, sb.single_frames(p, 3, '{sb.good(p, 100, 9)}), 2);
  endtask

  // core_rst_n in a stream of words behind the frame given up at the QUOTA, with rx_rst_n of
  // half the ports at the same time, so the other half take the core reset alone. Each port gets
  // an offset of its own in every cycle, every second step for each kind. After the reset every
  // port's count is 0, and once the ports are enabled again each one's next burst must leave
  // whole.
  task automatic drop_core_case();
    section_c s[PORTS];
    int count_after[PORTS];
    realtime reset_at;
    realtime oldest;
    realtime tail;
    string alone;
    string both;
    string label;
    alone = drop_swap() ? "even" : "odd";
    both = drop_swap() ? "odd" : "even";
    label = $sformatf("core_rst_n alone (%s ports) and with rx_rst_n (%s ports) in a stream of words behind a frame given up at the QUOTA",
                      alone, both);
    wait_ports_idle();
    set_quotas(1);
    drain(1, 4000);

    // Stall frames started in the same rx_fwd_clk cycle of every port, and the reset 10 words
    // into the lost part of port 0's frame
    wait_ports_idle();
    @(posedge rx_fwd_clk[0]);
    #0.88;
    for (int p = 0; p < PORTS; p++)
      s[p] = stall_frame(p);
    while (!s[PORTS - 1].started)
      @(posedge rx_fwd_clk[0]);
    reset_at = frame_word_time(s[0], QUOTA_STOP_WORD + 10) + drop_shift() * STEP_NS + 0.05;
    oldest = reset_at - frame_word_time(s[PORTS - 1], QUOTA_STOP_WORD);
    tail = last_half_time(s[drop_swap() ? 0 : 1]) - reset_at;
    if (tail < 2.0 * HALF_NS * 4)
      sb.fail($sformatf("bench: %s: the frames end %0d steps after the reset", label, steps_of(tail)));
    if (reset_at <= $realtime)
      sb.fail($sformatf("bench: %s: the reset time has passed", label));
    else
      #(reset_at - $realtime);
    for (int p = drop_swap(); p < PORTS; p += 2) begin
      mute[p] = 1'b1;
      sb.half_q[p].delete();
      phy_paired[p] = 1'b0;
      phy_valid[p] = 1'b0;
    end
    rx_rst_n = drop_swap() ? 8'h55 : 8'hAA;
    core_reset(RESET_MIN_NS);
    rx_rst_n = '1;
    unmute_ports();
    check_outputs_known(label);

    // The counts read while the top sweeps the wheel
    wait_ports_idle();
    bridge_ready();
    read_overflow(count_after);
    for (int p = 0; p < PORTS; p++)
      if (count_after[p] != 0)
        sb.fail($sformatf("%s: port %0d RX_OVERFLOW = %0d after the reset, expected 0", label, p, count_after[p]));
    $display("reset_min: %s, at every second step from 0 to %0d before it for each kind, the frames of the ports without rx_rst_n going on %0d steps after it",
             label, steps_of(oldest), steps_of(tail));
    wait_init_done();
    apb.check_pool();
    configure(6, 8);
    for (int p = 0; p < PORTS; p++)
      sb.enqueue_burst(p, sb.single_frames(p, 3, '{sb.good(p, 100, 9)}), 2);
  endtask

  // Short run for the four-state simulator: no control output unknown after reset
  task automatic test_xcheck();
    power_up(1'b0);
    configure(7, 8);
    sb.enqueue_burst(0, sb.single_frames(0, 0, '{sb.good(0, 100, 0), sb.good(0, 300, 1)}));
    sb.enqueue_burst(5, sb.single_frames(5, 0, '{sb.good(5, 64, 0)}));
    wait_ports_idle();
    drain();
    apb.check_pool();
  endtask


  // Header, CRC and BIP functions against the specification's examples and the model's vectors
  logic [63:0] known[0:255];

  task automatic check_helpers();
    int index;
    int count;
    bytes_t message;
    logic [63:0] header;
    logic [31:0] bip;
    message = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc32(message) != 32'hCBF4_3926)
      sb.fail("bench CRC-32 misses its check value");
    if (burst_header(5, 0) != 32'h0140_13F1)
      sb.fail("bench burst header misses the specification's example");
    if (xgem_header(64, 0, 'h105, 1, 0) != 64'h0100_0105_0000_363A)
      sb.fail("bench XGEM header misses the specification's example");
    for (int i = 0; i < 256; i++)
      known[i] = 'x;
    $readmemh("tests/cases/fhr_kat.hex", known);
    index = 0;
    count = int'(known[index++]);
    if (count == 0 || $isunknown(known[0]))
      sb.fail("known-answer vectors tests/cases/fhr_kat.hex missing or empty");
    repeat (count) begin
      if (burst_header(int'(known[index] >> 9), int'(known[index] & 'h1FF)) != known[index+1])
        sb.fail($sformatf("bench burst header of %h differs from the model", known[index]));
      index += 2;
    end
    count = int'(known[index++]);
    repeat (count) begin
      header = xgem_header(int'(known[index] >> 37), int'((known[index] >> 35) & 3),
                           int'((known[index] >> 19) & 'hFFFF), int'(known[index] & 1),
                           int'((known[index] >> 1) & 'h3FFFF));
      if (header != known[index+1])
        sb.fail($sformatf("bench XGEM header of %h differs from the model", known[index]));
      index += 2;
    end
    count = int'(known[index++]);
    repeat (count) begin
      int length;
      length = int'(known[index++]);
      message.delete();
      for (int i = 0; i < length; i++)
        message.push_back(known[index + i / 8][63 - 8 * (i % 8) -: 8]);
      index += (length + 7) / 8;
      if (crc32(message) != known[index][31:0])
        sb.fail($sformatf("bench CRC-32 of a %0d-byte message differs from the model", length));
      index++;
    end
    count = int'(known[index++]);
    bip = '0;
    repeat (count) bip ^= known[index++][31:0];
    if (count == 0 || bip != known[index][31:0])
      sb.fail("bench BIP-32 differs from the model");
  endtask

  // Run selection
  initial begin
    apb = new(apb_bus, sb);
    apb_bus.psel = 1'b0;
    apb_bus.penable = 1'b0;
    apb_bus.pwrite = 1'b0;
    apb_bus.paddr = '0;
    apb_bus.pwdata = '0;
    void'($value$plusargs("test=%s", sb.test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    check_helpers();
    set_defaults();
    case (sb.test_name)
      "workload": begin
        test_index = 0;
        test_workload();
      end
      "errors": begin
        test_index = 1;
        watchdog_ns = 100000.0;
        test_errors();
      end
      "fragments": begin
        test_index = 2;
        test_fragments();
      end
      "late": begin
        test_index = 3;
        test_late();
      end
      "prefetch": begin
        test_index = 4;
        test_prefetch();
      end
      "tod_step": begin
        test_index = 5;
        watchdog_ns = 120000.0;
        test_tod_step();
      end
      "apb": begin
        test_index = 6;
        test_apb();
      end
      "reset_rx": begin
        test_index = 7;
        test_reset_rx();
      end
      "reset_core": begin
        test_index = 8;
        test_reset_core();
      end
      "reset_apb": begin
        test_index = 9;
        test_reset_apb();
      end
      "reset_min": begin
        test_index = 10;
        test_reset_min();
      end
      "xcheck": begin
        test_index = 11;
        test_xcheck();
      end
      "drop_tails": begin
        test_index = 12;
        test_drop_tails();
      end
      "commit_hold": begin
        test_index = 13;
        test_commit_hold();
      end
      "frame_ends": begin
        test_index = 14;
        test_frame_ends();
      end
      "steps_before_enable": begin
        test_index = 15;
        power_up();
        filed_across_steps();
      end
      "age_behind_wait": begin
        test_index = 16;
        power_up();
        age_behind_wait();
      end
      "frame_end_grants": begin
        test_index = 17;
        power_up();
        frame_end_grants();
      end
      "bad_fcs_ends": begin
        test_index = 18;
        power_up();
        bad_fcs_frame_ends();
      end
      "lone_wait": begin
        test_index = 19;
        power_up();
        lone_wait();
      end
      "last_close_returns": begin
        test_index = 20;
        power_up();
        last_close_returns();
      end
      "busy_age_out": begin
        test_index = 21;
        power_up();
        busy_age_out();
      end
      "one_reclaim": begin
        test_index = 22;
        power_up();
        one_reclaim();
      end
      default: sb.fail($sformatf("unknown test %s", sb.test_name));
    endcase
    $display("%s: %0d sections released, %0d APB accesses of %0.1f ns on average, %0d errors", sb.test_name,
             sb.released_total, apb.accesses, apb.access_ns / (apb.accesses > 0 ? apb.accesses : 1), sb.errors);
    $display("%s: %0.2f us of simulated time", sb.test_name, $realtime / 1000.0);
    finish_run();
  end

endmodule
