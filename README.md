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

The picture is the routed top of release 1.0 (run r012, commit 3071a37):
the eight partitions on their PHY edges, the sixteen banks in mirrored pairs
around the inner corner of the L, the descriptor and wheel SRAMs in the
vertical arm, and the stream pins on its top edge. The notch belongs to the
OLT's timing unit. `make picture` redraws it from the routed DEF.

Release 1.0 is commit 3071a37 (tag `release-1.0`), and the targets table
below is its release run r012: SIGNOFF PASS with the sign-off's release bars
on both partition variants and on the top, and every own check passed
([runs/r012_release.rst](runs/r012_release.rst)). It is still buildable from
its tag.

Main now holds the RTL of release 1.1, which takes the three inputs that
release 1.0 lost words on: frame ends all in the shortest XGEM frame, late
long sections closing on all eight ports at once, and frame-end bursts at the
shortest `HOLD` (design specification, Frame ends back to back). A descriptor
goes in 1 to 3 DESCs instead of 4, a dropped long section in one FREE where
release 1.0 sent up to 10, the top marks written descriptors for reclaim in a
set that never holds the link, the descriptor store writes two short
descriptors a cycle, and the job queue (8) and commit queues (16) hold what
the link and the wheel cannot take at once. The partitions grew with the job
queue, and the L with them, past the die-area goal of the frozen outline,
which is listed. Release 1.1 has not had its closing or release run: its
layout was tried (run r013) and its function signed off on the RTL only
(State, below).

## Targets and results

Every figure below comes from the release run r012 of commit 3071a37, which
built every level to GDS with its views, ran the sign-off command with its
release bars on both partition variants and on the top, and ran the project's
own checks ([runs/r012_release.rst](runs/r012_release.rst)). Its layouts,
sign-off figures and own checks' figures equal those of the closing run r011
of commit f37148e, whose figures the sign-off holds as its record
([runs/signoff.csv](runs/signoff.csv)). Timing is at SS (0.63 V, 100 C) and FF
with 5% derates and the clock uncertainty, on extracted parasitics. The runs
are listed in [runs/runs.csv](runs/runs.csv).

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| core_clk 1,036.8 MHz (0.9645 ns), partitions | setup +33.9 ps (south), +53.4 ps (west); hold +11.4 / +10.6 ps | r012, sign-off | met |
| core_clk, top by its partition views | setup +24.2 ps (SS), hold +3.8 ps (FF), both modes, all 36 slack items | r012, sign-off | met |
| core_clk, whole block, flat | setup +0.98 ps SS (a scan-in bound, see r011), hold +17.8 ps SS and +7.1 ps FF, both modes | r012, flat timing | met |
| Lane capture at 777.6 MHz DDR, every bit of eight lanes | setup 60.5 to 70.9 ps, hold 138.4 to 138.6 ps at SS ([runs/lane_report.txt](runs/lane_report.txt)) | r012, lane report | met |
| Lane: insertion 150 ps, skew 25 ps, spread 50 ps | 77.0 to 89.6 ps, at most 3.2 ps, at most 5.7 ps at SS | r012, lane report | met |
| core_clk insertion 595 ps | 581.7 ps at SS | r012, flat timing | met |
| core_clk skew 80 ps in a level, 100 ps across, every sink (SRAM clock pins included) | 66.0 ps top, 14.1 ps partition, 66.0 ps across, at SS | r012, flat timing | met |
| Partition about 26,000 cells | 26,534 cells at CONTEXTS = 25 | r012, synthesis | met |
| Top: corrected plan of 56,000 cells (the requirements' 19,000 was an estimate), ceiling 112,000 | 61,370 cells in synthesis, buffers and ties included | r012, synthesis and size check | met |
| Die at most 376,309 um2 (bounding box of the frozen L) | 613.44 x 613.44 um, the L 282,231 um2 | r012, goals | met |
| Starting utilization 58% / 52% | 57.9% partition, 52.8% top (within 1 point) | r012, floorplan checks | met |
| Channels between partitions at most 12 um | 11.61 to 11.66 um | r012, floorplan check | met |
| SLVT at most 28% of cells | 2.03% south, 1.68% west, 13.62% top, 4.66% over the block | r012, target check | met |
| Static IR drop 3% per rail (2% top, 1% partition) | VDD 1.15% (0.26% partition + 0.89% top), VSS 1.46% (0.38% + 1.08%), the top fed at its 108 VDD and 95 VSS bump sites | r012, sign-off and target check | met |
| No word lost at line rate on eight ports, without backpressure | release 1.0 (r012): 0 on the workload and in the cut frames with frame ends of 4 to 64 bytes; lost 13 or 14 words a port with every frame end at 4 bytes, 594 to 616 words with seven late 2 KB sections a port on all eight ports, 42 to 56 words in frame-end bursts with `HOLD` 2 and 64 ns slots. Release 1.1 RTL (commit 5f6be5b, the bench's runs and `tools/bench_run.sh`, seeds 1 to 5): 0 in all of these, now phases of the sign-off's runs; lost 783 and 805 words (seeds 1, 2) with 25 late 3- or 4-page sections a port on all eight ports (`make bench-drop-short`), and 48 and 57 words (seeds 1, 2, commit 6ae49e5) with three whole frames behind the 25 shortest frame ends of every cut-frame burst (`make bench-short-whole`) | r012, bench; release 1.1 RTL runs | met in release 1.0 for the sign-off's runs; release 1.1 RTL: met but for two listed inputs |
| Release latency at most 9 cycles | 8 cycles | r012, bench | met |
| One beat per cycle while a slot streams | `bench_release_stall_cycles` 0 | r012, bench | met |
| Routing to M6 / M7 | 0 router violations at both levels | r012, sign-off | met |
| Sign-off, partitions, release bars | SIGNOFF PASS on both variants, 27 checks each, the record within 2% | r012 | met |
| Sign-off, top, release bars | SIGNOFF PASS, 31 checks (DRC on its default draw of 769 of 3,844 windows) | r012 | met |

## State

Two states stand in this repository.

Release 1.0 is commit 3071a37 (tag `release-1.0`). Its release run r012
from a clean checkout ended in SIGNOFF PASS with the release bars on both
partition variants and on the top, each level's figures within 2% of the
record, and the project's own checks passed. Its die is an L of 613.44 um
less a 306.72 um notch, 282,231 um2, at 52.8% starting utilization. The
targets table above, the picture, the integration notes
([doc/integration.rst](doc/integration.rst)) and the lane report
([runs/lane_report.txt](runs/lane_report.txt)) describe release 1.0.

Main holds release 1.1's RTL, bench, constraints and flow, which are not yet
signed off as a whole. The RTL changed for the failing runs named in each
commit (the three line-rate inputs of release 1.0, and two findings of the
layout trials), each change went before a review of its own
([doc/design_review.rst](doc/design_review.rst), Review of release 1.1's
link), and the link model was changed before the RTL and passes
(`make model`, 15 of 15 runs as expected). The die is now an L of 626.40 um
less a 313.20 um notch, 294,283 um2, at 52.4% starting utilization, with
partitions of 102.762 x 102.870 um at 58%; its bounding box, 392,377 um2, is
over the die-area goal of 376,309 um2 and is listed in `signoff/pending`
with its reason (design specification, Top outline). The origin is the outer
lower-left corner.

Closed in release 1.0 (r012), and not yet repeated on release 1.1:

- The release run r012 with the sign-off's release bars, SIGNOFF PASS on
  every level, the record check included (each level's main figures within
  2% of [runs/signoff.csv](runs/signoff.csv), written by r011).
- Sign-off of both partition variants (27 checks each) and of the top (31
  checks, DRC, LVS, levels, goals and record included), with the mutant,
  coverage and power figures in [runs/r012_release.rst](runs/r012_release.rst).
- The project's own checks: flat timing across both levels in both modes at
  SS and FF, the lane report, the clock figures with every sink, the IR drop
  per rail over the levels, the floorplan checks of both levels, the SLVT
  share, the scan shift simulation of all three routed netlists, the
  four-state run and the read-back of the hand-off views (`make readback`).
- DRC on seeds 2 to 4 of both partition variants and seed 2 of the top.

Done for release 1.1 on main:

- The three line-rate inputs of release 1.0 lose no word on the RTL, seeds 1
  to 5, as phases of the sign-off's runs: every frame end of all 25 contexts
  of all eight ports in a 12-byte XGEM frame, with 2-page sections and with
  the 3- and 7-page mix that needs the most DESCs within the default `QUOTA`
  (both orders), and again with frame ends of 4 to 64 bytes (fragments run);
  seven late 2 KB sections a port closing on all eight ports at once,
  followed by short frames (errors run); frame-end bursts at `HOLD` 7 with 64
  ns slots and 4 with 128 ns, the shortest that the specification now allows
  for no drop at append, with none dropped, and at `HOLD` 2 with 64 ns, where
  every drop at append is counted (tod_step run). The three rows of release
  1.0 are gone from `signoff/pending`. The landing check's bench (the
  sign-off's bench and coverage on the top) passes them.
- The derivation of each input at its worst case, with the options weighed
  in a table with their cells, pins and link width, is in the design
  specification (Frame ends back to back). The job queue of 8 that the link
  needs for long sections is what grew the partitions: no option kept them
  inside the frozen outline.
- The drop-count crossing of the receive FIFO is swept over every cycle of
  its window, each reset alone and together (reset_min run, even seeds), and
  three faulty copies of the FIFO were seen to fail it (test plan, Receive
  FIFO drop count).
- The page allocator's opening comment gives its free port's order as the
  RTL has it.
- Layout trials (run r013,
  [runs/r013_layout_trials.rst](runs/r013_layout_trials.rst)): both
  partitions meet timing in the sign-off's slack check (south setup +44.6
  ps, hold +10.5 ps); the top's first layout missed setup by 2.7 ps on port
  7's cfg answer, behind a bound that the flow's constraints did not show
  to repair, which the flow constraints now carry.

Open:

- Release 1.1's closing run and release run: not run. Release 1.0 stays the
  signed-off state.
- A burst of drops of short sections on all eight ports loses words
  (`bench_drop_short` in `signoff/pending`, review F1): 25 late sections of 3
  or 4 pages a port, with no written descriptor, lose 783 and 805 words (seeds
  1 and 2, `make bench-drop-short`), because their FREEs send about 700 pages
  in 100 cycles against the page map's one free a cycle.
- Whole frames behind a burst of the shortest frame ends lose words
  (`bench_short_whole` in `signoff/pending`): with three whole 2-page frames
  after the 25 frame ends of every cut-frame burst, 4 to 10 words a port and
  every whole frame of the bursts hit (seeds 1 and 2, `make bench-short-whole`),
  because the frame ends' DESCs and COMMITs wait in the full job queue while
  section words keep the link, and the receive FIFO that holds the rest is
  full when the whole frames arrive.
- Found by the review and not run (review F4 and F5): the 256 descriptors do
  not cover a burst of 200 frame ends while many sections wait for release
  (about 332 needed with 60-byte frames streaming at `HOLD` 7 before it), and
  the store's two writes a cycle have no margin for release reads during such
  a burst.
- The die-area goal (`signoff/pending`, above).
- The top's mutant draw has not run on the new bench or the new RTL; its
  survivors of release 1.0, 11 and 23, have arguments in the test plan and no
  equivalence proof.
- The bench's twelve runs take 302 us of simulated time, 75 to 88 s in a
  bench-only sign-off run on a shared machine, against the 40 s that the
  sign-off advises. The new phases added about 35 us; no idle time was taken
  out yet.
- The two thinnest margins of release 1.0 (flat setup +0.98 ps at SS on the
  functional bound of a scan input into port 0's receive FIFO, and the top's
  hold +3.8 ps at FF) are not read again on release 1.1's layout.
- DRC beyond the default draws on release 1.1 (`make drc-draws`) is not run.
- The SRAM views are typical only, so paths through the SRAMs and the power
  and IR figures are estimates.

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
| `make bench-drop-short` | 25 late short sections a port closing on all eight ports at once, a listed miss |
| `make bench-short-whole` | The fragments run with whole frames behind the shortest frame ends of every cut-frame burst (`SHORT_WHOLE_SEED`, `SHORT_WHOLE_FRAMES`), a listed miss |
| `make power-sources` | Copies the top grid's bump feed points into its sign-off configuration |
| `make synth-all`, `make place DESIGN=...`, `make top-place` | Synthesis and layout stages on their own |
| `make early DESIGN=...` | The sign-off of constraints and taps before routing |
| `make model` | The protocol models (outside CI, about 6 minutes) |
| `make picture` | The layout picture above |

The build folder is `build/`, which a developer makes a link to a folder
under `/var/cache`. Stages run again only when the content of an input
changes. In the release run r012 all three levels reached GDS with their
views in 13 minutes on 15 cores (`make -j3`), both partition runs took 40
minutes side by side with 7 cores each, most of it in mutants, and the top's
run 122 minutes with 11 cores, most of it in DRC, with the own checks
beside it. The top's run needs about 33 GB of memory: start nothing large
beside it.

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
| `tb/` | The self-checking testbench, its twelve runs and its bank model |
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
