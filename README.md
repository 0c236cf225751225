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

The picture is the routed top of release 1.1's release run r020 (commit
9721743), byte for byte the one of its closing run r019: the eight partitions
on their PHY edges, the sixteen banks in mirrored pairs around the inner
corner of the L, the descriptor and wheel SRAMs in the vertical arm, and the
stream pins on its top edge. The notch belongs to the OLT's timing unit.
`make picture` redraws it from the routed DEF.

## State

Release 1.1 is tag `release-1.1`. Its release run r020 is `make -j3 release`
from a clean clone of commit 9721743 with an empty build folder
([runs/r020_release.rst](runs/r020_release.rst)). Every figure below names
its run; the r020 figures come from commit 9721743, and every one of them
equals the closing run r019's (commit 218866d,
[runs/r019_closing.rst](runs/r019_closing.rst)), whose routed layouts r020
built again byte for byte. Commits after 9721743 change no RTL, constraint or
layout script: they add documents, run records, probe targets and a bench
check that runs outside the sign-off (test plan, Descriptor map check).

**Release 1.1 is not signed off.** Both partitions end in SIGNOFF PASS with
the release bars. The top passes every check but the die-area goal of the
grown L, which is listed in `signoff/pending`; with the release bars a listed
item fails, so the top's verdict is SIGNOFF FAIL. Five line-rate inputs also
stay listed (below). The release goes on from r020's routed database, as the
requirements allow for a target that stays listed with its best figure and
cause.

| Level | r020 (release 1.1 release run, 9721743) | r019 (release 1.1 closing run, 218866d) | r012 (release 1.0, 3071a37) |
|---|---|---|---|
| fhr_port-south | SIGNOFF PASS with release bars, 27 checks | SIGNOFF PASS, 26 checks | SIGNOFF PASS with release bars, 27 checks |
| fhr_port-west | SIGNOFF PASS with release bars, 27 checks | SIGNOFF PASS, 26 checks | SIGNOFF PASS with release bars, 27 checks |
| fhr_top | SIGNOFF FAIL with release bars: 30 passed, failed only the listed die-area goal | SIGNOFF OPEN, 29 passed, open only the listed die-area goal | SIGNOFF PASS with release bars, 31 checks |
| Own checks | all passed | all passed | all passed |

Release 1.0 is commit 3071a37 (tag `release-1.0`). Its release run r012
ended in SIGNOFF PASS with the release bars at every level
([runs/r012_release.rst](runs/r012_release.rst)), and it stays buildable
from its tag. It loses words on three line-rate inputs, its listed misses,
which release 1.1 takes without a lost word. In release 1.1 a descriptor
goes in 1 to 3 DESCs instead of 4, a dropped long section in one FREE where
release 1.0 sent up to 10, the top marks written descriptors for reclaim in a
set (one mark a cycle, which 9-page drops on every port still outrun), the
descriptor store writes two short
descriptors a cycle and one beside a release read of a short one, and the job
queue (8) and commit queues (16) hold what the link and the wheel cannot take
at once (design specification, Frame ends back to back). The partitions grew
with the job queue, and the L with them, past the die-area goal of the frozen
outline.

## Targets and results

Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the clock
uncertainty, on extracted parasitics. The runs are listed in
[runs/runs.csv](runs/runs.csv), and the sign-off's figures of r019 are its
record in [runs/signoff.csv](runs/signoff.csv), which r020's record checks
passed at every level (25 of 25 items each).

| Target (requirements) | Release 1.1, r020 (every figure equal to r019's) | Release 1.0, r012 | State in r020 |
|---|---|---|---|
| core_clk 1,036.8 MHz (0.9645 ns), partitions | setup +58.1 ps (south), +46.6 ps (west); hold +11.1 / +11.2 ps | setup +33.9 / +53.4 ps; hold +11.4 / +10.6 ps | met |
| core_clk, top by its partition views | setup +24.7 ps (SS), hold +10.8 ps (FF), both modes, all 36 slack items | setup +24.2 ps SS, hold +3.8 ps FF | met |
| core_clk, whole block, flat, both modes | setup +12.6 ps SS, hold +11.5 ps SS and +5.8 ps FF | setup +0.98 ps SS, hold +17.8 ps SS and +7.1 ps FF | met |
| Lane capture at 777.6 MHz DDR, every bit of eight lanes | setup 48.6 to 78.1 ps, hold 123.1 to 154.6 ps at SS | setup 60.5 to 70.9 ps, hold 138.4 to 138.6 ps | met |
| Lane: insertion 150 ps, skew 25 ps, spread 50 ps | 77.1 to 82.5 ps, at most 3.4 ps, at most 15.2 ps at SS ([runs/lane_report.txt](runs/lane_report.txt)) | 77.0 to 89.6, 3.2, 5.7 ps | met |
| core_clk insertion 595 ps | 579.3 ps at SS | 581.7 ps | met |
| core_clk skew 80 ps in a level, 100 ps across, every sink (SRAM clock pins included) | 67.2 ps top, 14.8 ps partition, 67.2 ps across, at SS | 66.0, 14.1, 66.0 ps | met |
| Partition about 26,000 cells | 27,468 cells at CONTEXTS = 25 | 26,534 | met |
| Top: corrected plan of 56,000 cells, ceiling 112,000 | 69,790 cells in synthesis | 61,370 | met |
| Die at most 376,309 um2 (bounding box of the frozen L) | 626.40 x 626.40 um, 392,377 um2 (the L 294,283 um2) | 613.44 um side, 376,309 um2 | not met, listed |
| Starting utilization 58% / 52% | 57.9% partition, 52.4% top | 57.9%, 52.8% | met |
| Channels between partitions at most 12 um | 11.61 to 11.72 um | 11.61 to 11.66 um | met |
| SLVT at most 28% of cells | 2.13% south, 2.06% west, 10.69% top, 4.31% over the block | 4.66% over the block | met |
| Static IR drop 3% per rail (2% top, 1% partition) | VDD 1.13% (0.34% partition + 0.79% top), VSS 0.94% (0.29% + 0.66%), the top fed at its bump sites (720 feed points a rail) | VDD 1.15%, VSS 1.46% | met |
| Power | 270.2 mW top at TT, partitions at 7.37 / 7.61 mW included | 268.1 mW top | for information |
| No word lost at line rate on eight ports, without backpressure | 0 in the sign-off's twelve runs, whose phases hold release 1.0's three misses at their worst legal cases, a release backlog beside a frame-end burst and a burst of late short drops that fills every link FIFO (seeds 1 to 5 on the RTL). Lost in five listed inputs (below) and one open input (Closed and open) | 0 in the sign-off's runs; three listed misses | not met: five inputs listed |
| Release latency at most 9 cycles, counted as in the interface specification (Latency) | 9 cycles where an append is filed as the slot falls due, otherwise 8 (design specification, Release latency). The bench's own count in r020 is 7 | 8 (the bench's count) | met |
| One beat per cycle while a slot streams | `bench_release_stall_cycles` 0 | 0 | met |
| Routing to M6 / M7 | routing check passed at both levels (5 of 5 items each) | 0 router violations | met |

The five listed inputs lose words on release 1.1's RTL (`signoff/pending`,
each with its run, on the bench of commit 745c9da or later):

| Input | Run | Lost |
|---|---|---|
| Late 3- or 4-page sections (no written descriptor) dropped on all eight ports at once, short frames behind them (`bench_drop_short`) | `make bench-drop-short` | 795 and 808 words at 25 a port, seeds 1 and 2; at 2 a port with 2 frames behind, 64 to 168 words (seeds 1 to 5); 5-page sections lose as much |
| Late 9-page sections (D0 written, two FREEs a drop) on all eight ports at once (`bench_drop_written`, review of the page map's free lanes, F11) | `make bench-drop-written` | 2 words on seed 1 at 6 a port; 6 to 17 words on every seed at 13 a port |
| Three whole 2-page frames behind the 25 shortest frame ends of every burst (`bench_short_whole`) | `make bench-short-whole` | 51, 57, 56, 62 and 43 words, seeds 1 to 5, all in the 3- and 7-page rounds |
| 31 whole 60-byte frames a port ahead of the 25 shortest frame ends at `HOLD` 7, with all 256 descriptors taken (`bench_desc_burst`, review F4) | `make bench-desc-burst` | 1 word on seed 2; 20 to 36 frames on seeds 1 to 5 lose none otherwise |
| 13 of each port's 25 frame ends closing 5-page sections, whose descriptors take both SRAMs (`bench_long_ends`, review of the store's shared read cycle, F8) | `make bench-long-ends` | 4, 0, 0, 0 and 7 words in the receive FIFOs, seeds 1 to 5 (81, 0, 0, 0 and 106 with the missing frame ends' words); 57 to 88 with a release backlog |

The short drops' cause is the page map's one free a cycle, and the 9-page
drops' the reclaim set's one mark a cycle; both hold FREEs at the top, whose
link FIFOs and credits then stall the partitions. An RTL trial on branch
`trial/page-free-rate` gives each port two page-free lanes of its own: no
case of 1 to 8 pages lost a word on seeds 1 to 5, at 80,149 top cells in
synthesis against 69,817, and the 9-page drops still lose words. It has had
a review of its first form (design review, the page map's free lanes), is not
laid out, and is not in release 1.1 (design specification, Frame ends back to
back, Options).

A release backlog streaming beside the frame ends (release 1.1's
`bench_store_release`, 39 and 30 words at commit 4328eb1) loses none since
the store writes beside a release read of a short descriptor (commit
eff384f), on seeds 1 to 5, and the sign-off's tod_step run now holds that
case. The causes of the five are given in the design specification (Frame
ends back to back, Buffer residency and the workload mix) and the test plan.
The interface specification (Bursts and XGEM frames) names them, and the open
input of a release backlog below, as outside its line-rate promise.
A trial that carried the commit in the last DESC cut `bench_short_whole` from
269 to 128 words over the five seeds and was not kept (design
specification, Options).

## Closed and open

Closed in release 1.1 (r020 unless named; r020's figures equal r019's):

- Every frame end of all 25 contexts of all eight ports in a 12-byte XGEM
  frame, seven late 2 KB sections a port closing on all eight ports at once,
  and frame-end bursts at the shortest `HOLD` that the specification allows
  (7 with 64 ns slots, 4 with 128 ns) lose no word and drop no section that
  arrived in time, seeds 1 to 5 on the RTL, as phases of the sign-off's runs.
  Release 1.0's three rows are gone from `signoff/pending`.
- The derivation of each input at its worst case, with the options weighed in
  a table with their cells, pins and link width (design specification, Frame
  ends back to back), now counting the store's rate in halves.
- The link's review and the review of the store's shared read cycle, with
  their findings and tests ([doc/design_review.rst](doc/design_review.rst)),
  and the link model, changed before the RTL (`make model`, 15 of 15 runs as
  expected).
- The drop-count crossing of the receive FIFO swept over every cycle of its
  window, each reset alone and together (reset_min run).
- Sign-off of both partition variants and the project's own checks: flat
  timing in both modes at SS and FF, the lane report, the clock figures with
  every sink, the floorplan checks of both levels, the scan shift simulation
  of all three routed netlists, the four-state run and the read-back of the
  hand-off views (114 arcs, none off by more than 10 ps).
- The release run r020 (`make release` from a clean clone of 9721743), its
  record checks against r019's record (25 of 25 at every level), and tag
  `release-1.1`. The README's picture, targets, lane report and integration
  notes are r020's.
- The top's sign-off passed every check but the listed die-area goal
  (SIGNOFF FAIL with the release bars, SIGNOFF OPEN without them in r019):
  slack in both modes at three corners, power, IR drop, LVS,
  DRC on its default draw of 794 of 3,969 windows, mutants, coverage and
  the rest. The flat timing of an input port, 12.4 ps short in the closing
  attempt r018, is +12.6 ps with the input ECO stage.
- Partition mutant 92 (link_tx's credits never 0) has a test that catches
  it for certain: the errors run's phase of late short sections holds every
  link FIFO full, and r020's draws caught it on both variants.
- The two thinnest margins of release 1.0 were read (run records r014 and
  r016). The flat setup margin (+0.98 ps) lay on a chain that started in port
  0's receive FIFO, and was +37.0 ps in r016 with the chains started on a
  `core_clk` flop. The top's hold at FF (+3.8 ps on `tod[21]`) was +9.0 ps in r016 and is +10.8 ps in r020, on
  another structural bound, from a top scan input into a partition's chain.
- The page allocator's opening comment.
- DRC on further draws of the partitions: seeds 2, 3 and 4 of both variants,
  each 36 of 121 windows, on r018's partitions, which are byte for byte
  r020's, and before on r016's; seed 2 of the top, 794 of 3,969 windows, on
  r016's layout and on r020's. No violation in any.
- The descriptor store's long map has a direct check (design review of the
  store's shared read cycle, F3): a bench check that compares the map's bit
  at each release read with the descriptor that lands, which fails on both
  mutants of the long bit. It runs in every run of `tools/bench_run.sh`, but
  not in the sign-off's bench or CI, whose rules keep probes out of the
  bench's files (test plan, Descriptor map check).
- The fragments run's counter read raced with the job queue on seed 5 and
  now waits for FRAMES_OK to settle (test plan, Counters after the last
  word).

Open:

- The die-area goal (`fhr_top:goals:die_area_um2` in `signoff/pending`): no
  option inside the frozen outline took every frame end at line rate.
- The five listed inputs above; release 1.1 is not signed off at line rate
  for them. A page-map trial (branch `trial/page-free-rate`) meets the short
  drops and is not in this release.
- A release backlog of two-beat sections streaming beside a frame-end burst
  at `HOLD` 7 with 64 ns slots (finding F5 of the review of release 1.1's
  link) loses no word on seeds 1 to 5 as a phase of the tod_step run, but
  with six whole 60- to 64-byte frames a port ahead of the 25 frame ends,
  release 1.1's RTL lost one word on one seed of about 70.
- Mutant survivors. The top's default draw in r020 caught 27 of 30 over
  all modules and 20 of 20 in control logic, and left 13, 23 and 30, as in
  r017 and r019. The partitions' draws leave 97 and 98 on both variants.
  Each survivor has a written argument in the test plan, not a proof.
- The bench's twelve runs take about 298 us of simulated time (the errors
  run's new phase added 2.45 us), and the
  sign-off noted 82 s at the top and 72 and 74 s at the partitions for them in r020 against the 40 s it advises.
  The 2,057 APB accesses alone take 162 us, about 38 s in the sign-off's
  build, and nearly all of them are checks that the test plan names, so the
  cuts of idle waits and repeated reads (commit 745c9da and before it)
  saved 2.8% of the simulated time and no measurable seconds (test plan,
  Waits and accesses after e452e46).
- DRC on the top's further draws of r020's layout: seeds 3 to 5 did not
  run. Seed 2 passed on r016's layout and on r020's.
- The comment correction of the store's RTL (review of the store's shared
  read cycle, F2) waits for its next change; a mutant of the redundant term
  that F4 names would survive.
- The top's clock skew margin, and the SRAM views, which are typical only,
  so paths through the SRAMs and the power and IR figures are estimates.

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
| `make bench-drop-short`, `bench-drop-written`, `bench-short-whole`, `bench-desc-burst`, `bench-long-ends` | The five listed inputs, each a listed miss (seed and size variables in the Makefile) |
| `make bench-store-release` | A release backlog streaming beside the frame ends, alone (passes since commit eff384f) |
| `make power-sources` | Copies the top grid's bump feed points into its sign-off configuration |
| `make synth-all`, `make place DESIGN=...`, `make top-place` | Synthesis and layout stages on their own |
| `make early DESIGN=...` | The sign-off of constraints and taps before routing |
| `make model` | The protocol models (outside CI, about 6 minutes) |
| `make picture` | The layout picture above |

The build folder is `build/`, which a developer makes a link to a folder
under `/var/cache`. Stages run again only when the content of an input
changes. In r020 all three levels reached GDS with their views in 10
minutes on 15 cores (`make -j3`), both partition runs took 44 minutes side
by side with 7 cores each, most of it in mutants, and the top's run
130 minutes with 11 cores, most of it in DRC, with the own checks beside
it and other simulations on the machine (100 minutes in r019 without
them). The top's run needs about 33 GB of memory: start nothing large beside
it.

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
