# Ulua-FHR

Ulua-FHR is the upstream fronthaul reassembler of an eight-port 50G-PON OLT,
built in ASAP7 with a 1,036.8 MHz core clock. Each of eight port partitions
takes the FEC-corrected bursts of one PHY, rebuilds the Ethernet frames that
the radio sites cut across XGEM frames and bursts, and checks the eCPRI
sequence of every flow. The top buffers the sections in sixteen SRAM banks,
files each one under its release slot in a timing wheel, and streams it to the
packet engine on a 256-bit AXI4-Stream when the slot falls due, dropping the
late ones and marking every sequence gap.

![Top layout](doc/images/fhr_top_routed.png)

The picture is the routed top of the closing run r025 (commit 1c48c7f): the
eight partitions on their PHY edges, the sixteen banks in mirrored pairs
around the inner corner of the L, the descriptor and wheel SRAMs in the
vertical arm, and the stream pins on its top edge. The notch belongs to the
OLT's timing unit. `make picture` redraws it from the routed DEF.

## State

The RTL gives up a frame that waits alone for a page: a frame that has
waited 64 cycles for a page or descriptors while no other open context of
its partition holds a page is given up and counted in `BUFFER_DROP`, so a
whole frame at a `QUOTA` below its own pages no longer waits for good after
a burst's last words or on a disabled port (interface specification, Bursts
and XGEM frames). The bench phase for it fails on the RTL of commit a156e7f
and passes on this one (Closed, below). Run r025 built every level from this
RTL ([runs/r025_closing.rst](runs/r025_closing.rst)), with a top flow that
mends the misses of r024's layout: the partitions at commit 0d69f9c and the
top at commit 1c48c7f. The commits between them change only the top's flow
scripts and constraints, and documents. Every figure below names its run,
and the figures of this page come from r025 unless a row names another run.

**The top is not signed off in r025.** Both partition variants passed the sign-off (SIGNOFF PASS, 26 checks each). The top's run at commit 1c48c7f passed every check that reported before this commit landed (25 of them, slack among them) while mutants, drc, routing, levels, goals, record were still running, so it has no verdict. The project's own checks passed.

| Level | Closing run r025 | r024 (before this repair) |
|---|---|---|
| fhr_port-south | SIGNOFF PASS, 26 checks (commit 0d69f9c, 5 jobs; 2 h 25 min beside the other variant) | not finished: gatesim failed by time-out |
| fhr_port-west | SIGNOFF PASS, 26 checks (commit 0d69f9c, 5 jobs; 2 h 23 min) | not finished: gatesim failed by time-out |
| fhr_top | not finished at landing: 25 checks passed (lock, rebuilt, design, size, structure, placement, crossings, equiv, bench, coverage, grid, power, parasitics, electrical, slack, corners, rtl, ir, gatesim, macros, exceptions, clocks, constrained, sdc, lvs), mutants, drc, routing, levels, goals, record had not reported; no verdict | not finished: stopped by the out-of-memory killer |
| Own checks | passed: flat timing of both modes at SS and FF, the lane report, the floorplan and scan targets of all three levels (the top at 51.9%), the scan shift simulation of all three levels, the four-state run and the read-back (`make own-checks`, exit 0) | failed: flat timing at the stream port, lane 4's spread, the top's starting utilization |

The top's flow changed in four places for r025 (design specification and
integration notes, Timing views):

- The L's side is 648.00 um, the grid step above the 647.16 um that 52%
  asks for with the repairs' cells, so the top starts at 51.9%.
- The clock tree is built in SLVT. It balances the top's registers against
  the partitions' pins plus their own trees, and in LVT the trunk to those
  pins took two more levels on the larger L (697 ps at the tree's estimate,
  against 572 ps in SLVT).
- The input and hold ECOs take the stream and `tod` budgets against both the
  top's and the block's mean clock arrival after extraction, the
  partitions' registers counted from their views' clock summaries, in
  place of fixed allowances that r024's tree exceeded by 32 ps.
- The lanes' shift-side early budget in the flow's constraints stands 20 ps
  below sign-off's, so that repair no longer buffers some bits of a lane and
  not others. Sign-off holds the lanes to the full budget.

The ECO stages 5_3 to 5_6 all run. The clock ECO found the top's sinks
within its bounds in r025 and made no swap.

## Targets and results

Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the clock
uncertainty, on extracted parasitics. The runs are listed in
[runs/runs.csv](runs/runs.csv), and the sign-off's figures are its record
in [runs/signoff.csv](runs/signoff.csv).

| Target (requirements) | r025 | r024 | State |
|---|---|---|---|
| core_clk 1,036.8 MHz (0.9645 ns), partitions | setup +70.3 ps (south), +51.2 ps (west) at func SS; hold +10.4 / +10.8 ps at func FF (the sign-off's slack check, 30 of 30 items each) | setup +57.3 / +89.1 ps; hold +10.0 / +10.7 ps | met |
| core_clk, top by its partition views | setup +5.5 ps (func SS), hold +12.6 ps (func FF) in the top sign-off's timing runs; its slack check passed | setup +7.8 ps (func SS), hold +4.1 ps (func FF), from a partial run | met |
| core_clk, whole block, flat, both modes | setup +7.1 ps at SS and +80.6 ps at FF, hold +27.1 ps at SS and +10.6 ps at FF; shift hold +27.1 ps SS, +7.1 ps FF | setup -13.7 ps at SS, hold -9.6 ps at SS | met |
| Lane capture at 777.6 MHz DDR, every bit of eight lanes | setup 21.3 to 82.7 ps, hold 122.7 to 155.9 ps at SS | setup 7.5 to 67.9 ps, hold 105.8 to 177.0 ps | met |
| Lane: insertion 150 ps, skew 25 ps, spread 50 ps | 90.0 to 100.0 ps, at most 4.3 ps, 2.8 to 30.4 ps at SS ([runs/lane_report.txt](runs/lane_report.txt)) | 92.9 to 105.0 ps, at most 3.9 ps, 4.0 to 62.3 ps | met |
| core_clk insertion 595 ps | 569.0 ps at SS (372.6 ps at FF) | 591.2 ps | met |
| core_clk skew 80 ps in a level, 100 ps across, every sink (SRAM clock pins included) | 59.5 ps top, 69.1 ps across at SS; 59.1 ps top and across at FF | 77.6 ps top, 93.4 ps across | met |
| Partition about 26,000 cells | 28,972 cells in synthesis at CONTEXTS = 25 | 30,429 | over the plan by 11%, under the 52,000 ceiling |
| Top: corrected plan of 56,000 cells, ceiling 112,000 | 88,191 cells in synthesis | 88,191 | under the ceiling |
| Die at most 376,309 um2 (bounding box of the frozen L) | 648.00 x 648.00 um, 419,904 um2 (the L 314,928 um2) | 639.36 um, 408,781 um2 | not met, listed |
| Starting utilization 58% / 52% | 58.0% partition, 51.9% top (the floorplan checks) | 57.9% / 53.4% | met |
| Channels between partitions at most 12 um | 11.99 um along both edges | 11.61 to 11.66 um | met |
| SLVT at most 28% of cells | 4.74% over the block (2.22% and 1.92% in the partitions, 11.47% in the top with its SLVT clock tree), from the final netlists with fill, decap and tap cells left out (`make check-targets-final`) | about 4.7% | met |
| Static IR drop 3% per rail (2% top, 1% partition) | VDD 0.78% and VSS 0.63% at the top (its sign-off's ir check passed, with ideal supplies at 813 and 720 bump feed points); VDD 0.33% and 0.32%, VSS 0.29% and 0.31% at the south and west partitions (their ir checks) | not measured in full | met at each level; the sum per rail across the levels was not computed (`make check-targets-final` needs the top's finished report) |
| Power | 0.280 W for the top at TT, the total that its ir run reports (its power check passed); 8.90 mW and 8.34 mW for the south and west partitions | not read | for information |
| No word lost at line rate on eight ports, without backpressure | 0 in the sign-off's twelve runs (seeds 1 to 5), which hold the faults' inputs of this and earlier repairs. One listed input gives sections up while the pool is dry, without losing words | the same | met; one input listed for sections |
| Release latency at most 9 cycles, counted as in the interface specification (Latency) | 9 cycles where an append is filed as the slot falls due, otherwise 8 (design specification, Release latency). The bench's own count is 7 in the sign-off's build | the same | met |
| One beat per cycle while a slot streams | `bench_release_stall_cycles` 0 | 0 | met |
| Routing to M6 / M7 | routing check passed at both partitions (5 of 5 items each); the top's had not reported at landing | passed at the partitions | met at the partitions, not measured at the top |

The listed items in `signoff/pending`, each with its run:

| Item | Run | Outcome |
|---|---|---|
| The die-area goal (`fhr_top:goals:die_area_um2`) | the top's sign-off | the L's bounding box is 648.00 x 648.00 um, 419,904 um2, against the frozen 376,309 um2 |
| Three whole 2-page frames behind the 25 shortest frame ends of every burst (`bench_short_whole`) | `make bench-short-whole` | No word lost. One to three sections a port given up for buffer on seeds 1, 2, 3 and 5 (54, 447, 158 and 486 words of sections that had to leave), none on seed 4, while the sections hold all 256 descriptors (bench of commit 465675f; seed 1 again at commit a7ae7a9: 54 words, one section) |
| The errors run's overflow phase with its guard that a word was lost (`bench_overflow_reach`) | `make bench-overflow-reach` | fails on every seed: no port loses a word, so the count of lost words is tested only at 0 (seed 1 again at commit a7ae7a9: the same) |

The late short drops that release 1.1 listed (`make bench-drop-short`, 25
late 3- or 4-page sections a port on all eight ports) lose no word and miss
no section on seeds 1 to 5 with the page map of four FREEs a cycle (r024),
and the inputs that release 1.1 listed before them still pass (`make
bench-drop-written`, `bench-desc-burst`, `bench-long-ends`). Given-up
sections of `bench_short_whole` are what the interface specifies for an
input that runs the pool dry; the one-grant allocator gave up the same
sections, so their cause is the buffer's capacity in descriptors.

## Closed and open

Closed in r025:

| Item | Test or figure | Before |
|---|---|---|
| A whole frame that needs more pages than its port's `QUOTA` leaves, in the last words of a burst, waited for good on a disabled port and until the next burst on an enabled one | errors run, phase lone_wait (`+test=lone_wait`): ports at `QUOTA` 0 with one whole frame of 1,034 to 1,084 bytes, one port and release disabled after the burst and one left enabled; `BUFFER_DROP` 1 on both two slots later, `buffer_empty` 1, a `HOLD` write accepted, and the next frame streams at `QUOTA` 128. Phase last_close_returns (`+test=last_close_returns`): a frame behind the last open context still gets its page once that context ages out (the page comes back 16 cycles after the close at the partition's pins) | on the RTL of a156e7f lone_wait fails on seeds 1 to 5 (`BUFFER_DROP` 0, 960 free pages, `buffer_empty` 0, the `HOLD` write refused); last_close_returns fails on seeds 1 to 5 with the limit at 4 cycles on a copy outside the repository |
| Flat timing at the stream port | setup +7.1 ps and hold +27.1 ps at SS (flat timing of r025) | -13.7 and -9.6 ps (r024) |
| Lane 4's spread | 30.4 ps, the largest of the eight lanes (lane report of r025) | 62.3 ps (r024) |
| The top's starting utilization | 51.9% (the top's floorplan check) | 53.4% (r024) |
| Sign-off of the partitions run to a verdict | both partition variants SIGNOFF PASS, gatesim's longest gate-level run 353 s | r024: gatesim failed by time-out |

Closed in r024 and unchanged here: the four faults left by the repairs of
release 1.1's faults (the move of N by whole laps of the wheel, closes
beside the context pipeline, two page and two descriptor grants a cycle,
and a page map that takes every page of four FREEs a cycle), each with its
phase in the reset_core, errors, tod_step and late runs, and the
interface's latency across empty slots. Closed in earlier runs and unchanged
here: the seven faults of release 1.1 (r021, r022; their phases stay in the
bench), the derivation of each line-rate input at its worst case (design
specification, Frame ends back to back), the link's review and the review
of the store's shared read cycle with their tests
([doc/design_review.rst](doc/design_review.rst)), the link model (`make
model`) and the descriptor map check (test plan).

Open:

- The top's sign-off of r025 had not finished when this commit landed: 25 checks passed (lock, rebuilt, design, size, structure, placement, crossings, equiv, bench, coverage, grid, power, parasitics, electrical, slack, corners, rtl, ir, gatesim, macros, exceptions, clocks, constrained, sdc, lvs); mutants, drc, routing, levels, goals, record had not reported. It needs the machine to itself for about 3 hours with swap added for its 20 GB compiles.
- The partitions' mutant check passed with three survivors at both
  variants: 21 and 101, which two phases added after the sign-off
  (`+test=busy_age_out` and `+test=one_reclaim`, commit 064ac36) catch on
  copies of the RTL outside the repository, and 99, which cannot act with
  `test_mode` at 0 by a proof of the sequencer alone outside the repository
  (test plan, Surviving mutants). The two phases run alone and are not in
  the sign-off's list of runs, so r025's sign-off did not run them.
- The two listed inputs above (`bench_short_whole`, `bench_overflow_reach`)
  and the die-area goal.
- No known input loses a word in a receive FIFO, so `RX_OVERFLOW`'s count
  of lost words is tested only at 0 in operation, and top mutant 102 of
  r022's draw (the receive FIFO's full flag in a cycle without a write)
  would survive.
- The bench's twelve runs took 418 s (south) and 403 s (west) in r025's partition sign-offs, against the 40 s that the sign-off advises; gatesim's longest gate-level run took 353 s of its 20 minutes.
- DRC on further draws of the closing layouts did not run; the sign-off's
  default draw is the one in the table above.
- Weaknesses found while making the repairs, not yet tested or mended:
  - The 64-cycle limit of the lone wait covers the return of a closed
    context's pages as a grant on one quiet port (16 cycles at the
    partition's pins, a few more inside it). With many FREEs queued at the
    page map from several ports at once the grant could come later, and a
    frame that the rule lets wait would be given up and counted in
    `BUFFER_DROP`; no run has probed that.
  - An age-out decided in the cycle of a fragment's header, or the cycle
    after, is not cancelled by it, and the context closes after that
    fragment (seen once in the fragments run, seed 1, inside the interface's
    window of `CONTEXTS` cycles after the limit).
  - The bench never reaches a close held back only by an event in flight (a
    header queued behind a stalled stage C); it reached 207 reclaim closes
    and 3 age-outs beside the pipeline and 1 in order.
  - The bench's scoreboard does not model the move of N, so a phase with a
    forward step of 576 slots or more in traffic would report false errors;
    no run has one beside traffic.
  - The grant-rate phase fails on the RTL of 99b59bc on three of five seeds
    only, and its input runs the descriptor pool dry at times, so a timing
    change could let it pass on a faulty design. The bench's forwarded
    clocks share one frequency, which weakens the grant-rate and bad-FCS
    inputs against the fault reports' clocks within 50 ppm.
  - The interface's statement that a `QUOTA` above 128 can lose words at a
    frame-end burst was not borne out by a probe at `QUOTA` 240 on four
    ports (no word lost, commit ef8eb3c); it stays as a caution.
  - No legal input stops a port, so no run loses a word at a reset, and the
    lost-word count's crossing into core_clk under resets is not swept.
  - A section that the sequencer gives up has already passed the flow
    table, so a pending bit marks the flow's next commit, which for sections
    that end out of SEQ_ID order can be a mark the gap-mark rule does not
    give.
  - After a full round of eight ports at one bank the round-robin pointer
    sits on the last winner, so the next full round serves the same port
    last again.
  - The bench counts the release latency one cycle short of the interface's
    count (8 where the interface counts 9).
  - The equal-traffic phase fails on release 1.1's RTL only from its fixed
    start time, and the frame-end phase on two of seeds 1 to 5.
- The comment correction of the store's RTL (review of the store's shared
  read cycle, F2) waits for its next change; a mutant of the redundant term
  that F4 names would survive.
- The SRAM views, which are typical only, so paths through the SRAMs and
  the power and IR figures are estimates.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The landing check (the test command): lock, design, bench and coverage of the top, mutants of the partition's RTL, the reference model's tests, the four-state run, the partition flow through global placement with its floorplan check and an equivalence proof, and the early sign-off of every level |
| `make handoff` | Every level to GDS, with the hand-off views |
| `make signoff` | The hand-off, the sign-off command on both partition variants side by side and then on the top, and the project's own checks beside it; it fails if any of them fails. `SIGNOFF_FLAGS=--record` writes the sign-off's figures to `runs/signoff.csv` |
| `make release` | The same with the sign-off's release bars, at which nothing may stay open |
| `make drc-draws DRC_SEEDS=... DRC_LEVELS=...` | The DRC check on further draws of windows, each in its own folder |
| `make flat-timing lane-report` | Flat timing across both levels and the lane report, on the routed results |
| `make lane-handoff RUN=...` | The lane report for hand-off (`runs/lane_report.txt`) |
| `make readback` | The hand-off views read back as an integrator would (see the integration notes) |
| `make check-targets` | Cell flavours and IR drop across the levels, and both floorplan checks |
| `make scan-sim DESIGN=...` | The scan shift simulation of one level |
| `make xcheck` | The four-state run: no control output unknown after reset |
| `make bench-short-tails` | The fragments run alone, with the cut frames whose frame ends are all in the shortest XGEM frame |
| `make bench-drop-tails` | The errors run alone, with seven late 2 KB sections a port closing on all eight ports at once |
| `make bench-commit-hold` | The tod_step run alone, with the frame-end bursts at the shortest `HOLD` of each slot length and below it |
| `make bench-short-whole`, `bench-overflow-reach` | The two listed inputs (seed and size variables in the Makefile) |
| `make bench-drop-short` | The late short drops that release 1.1 listed, which pass since r024 |
| `make bench-drop-written`, `bench-desc-burst`, `bench-long-ends` | Three inputs that release 1.1 listed and that pass on seeds 1 to 5 since r021 |
| `make bench-equal-rounds`, `bench-buffer-shortage`, `bench-frame-ends` | The full-length inputs of three repaired faults: equal traffic on every port for 45 rounds, the descriptor pool run out for 15 us, and frame ends right behind whole short frames |
| `make bench-store-release` | A release backlog streaming beside the frame ends, alone (passes since commit eff384f) |
| `make power-sources` | Copies the top grid's bump feed points into its sign-off configuration |
| `make synth-all`, `make place DESIGN=...`, `make top-place` | Synthesis and layout stages on their own |
| `make early DESIGN=...` | The sign-off of constraints and taps before routing |
| `make model` | The protocol models (outside CI, about 6 minutes) |
| `make picture` | The layout picture above |

The build folder is `build/`, which a developer makes a link to a folder
under `/var/cache`. Stages run again only when the content of an input
changes, so an edit to a level's settings or constraints, comments
included, runs that level again from its floorplan. In r025 each partition
reached GDS with its views in about 8 minutes and the top in about 20 (6
threads each). The partitions' sign-offs took about 2 h 25 min each, with 5
jobs side by side. The top's sign-off needs the machine to itself: its
mutant and gate-level compiles hold about 20 GB each beside a 15 GB driver,
more than the machine's 47 GB, and in r025 it ran with 10 jobs on swap
files added for it (up to 39 GB of swap in use).

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform of
the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD and KLayout (the picture,
the GDS merge and the read-back), Python 3 with pytest, and the Murphi model
checker for `make model`. The synthesis, layout, simulation and equivalence
tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | The RTL: `common/` (package and wrappers), `port/` (the partition), `top/`, `synthesis/` (the cell-level clock gate, clock mux and reset bypass that synthesis reads) |
| `tb/` | The self-checking testbench, its twelve runs, its bank model and its link monitor |
| `model/` | The reference model (Python) and the protocol models (`murphi/`) |
| `tests/cases/` | Known-answer vectors that the model writes for the bench, and the good and bad inputs of the own checks (`checks/`) |
| `constraints/` | The SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | The layout stages and each level's floorplan, pins, power grid and clock tree |
| `mk/`, `Makefile` | The build |
| `signoff/` | The sign-off configurations, the locked limits, the top's bump feed points and the open items (`pending`) |
| `scripts/` | The project's own checks, the read-back and the landing script |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the review table (`design_review.rst`) |
| `runs/` | The run table (`runs.csv`), the sign-off's figures (`signoff.csv`), the lane report (`lane_report.txt`) and a record of each run that decided something |
| `tools/` | Everything that names the tools |
