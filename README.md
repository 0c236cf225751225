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

The picture is the routed top of release 1.0 (run r012, commit 3071a37),
which is the same layout as the closing run r011: the eight partitions on
their PHY edges, the sixteen banks in mirrored pairs around the inner corner of
the L, the descriptor and wheel SRAMs in the vertical arm, and the stream pins
on its top edge. The notch belongs to the OLT's timing unit. `make picture`
redraws it from the routed DEF.

This is release 1.0 of the block, commit 3071a37. Its release run r012,
`make release` from a clean checkout with an empty build folder, ended in
SIGNOFF PASS with the sign-off's release bars on both partition variants and
on the top, and the project's own checks passed
([runs/r012_release.rst](runs/r012_release.rst)). The block is still not
signed off at all its targets, because the line-rate target is not met for
three inputs that the sign-off's runs do not send: frame ends all in the shortest
XGEM frame, late long sections closing on all ports at once, and frame-end
bursts with `HOLD` 2 and the shortest slots. Each loses words at the ports
and stays listed in `signoff/pending` with its figure and cause (Open,
below).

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
| No word lost at line rate on eight ports, without backpressure | 0 on the workload and in the cut frames with frame ends of 4 to 64 bytes (seeds 1 to 5); lost: 13 or 14 words a port with every frame end at 4 bytes, 594 to 616 words with seven late 2 KB sections closing a port on all eight ports (233 to 239 with one each), 42 to 56 words in frame-end bursts with `HOLD` 2 and 64 ns slots | r012, bench; `make bench-short-tails`, `bench-drop-tails`, `bench-commit-hold` | met for the sign-off's runs; not met for three listed inputs |
| Release latency at most 9 cycles | 8 cycles | r012, bench | met |
| One beat per cycle while a slot streams | `bench_release_stall_cycles` 0 | r012, bench | met |
| Routing to M6 / M7 | 0 router violations at both levels | r012, sign-off | met |
| Sign-off, partitions, release bars | SIGNOFF PASS on both variants, 27 checks each, the record within 2% | r012 | met |
| Sign-off, top, release bars | SIGNOFF PASS, 31 checks (DRC on its default draw of 769 of 3,844 windows) | r012 | met |

## State

Release 1.0 is commit 3071a37. Its release run r012 from a clean checkout
ended in SIGNOFF PASS with the release bars on both partition variants and on
the top, each level's figures within 2% of the record, and the project's own
checks passed. It repeated the closing run r011 of commit f37148e exactly: the
two commits differ only in documents and a comment, and every routed DEF and
every sign-off and own-check figure came out the same. Three functional cases
stay listed (the shortest frame ends in a row, late long sections on all
ports at once, and frame-end bursts with `HOLD` 2 and the shortest slots,
below). Commits after 3071a37 on main add the probes for the last two, a link
monitor for the bench, new steps in three of the sign-off's bench runs that
catch three of the partition's surviving mutants, and documents. They change
no RTL, constraint or layout script, and the whole sign-off has not run on
them: `make ci` runs the bench, coverage and the partition's mutants on every
landing.

The RTL is frozen. Since the freeze at commit 20d8b41 it changed twice, each
time for a failing run named in its commit: the partition's section-end
sequencer now decides each closed frame as it enters and works a queue of
four compact jobs (f917f91), and each `link_rx` of the top holds up to eight
commits for the timing wheel (9952450). Both follow from the cut-frame run,
which lost words, and both went before a review of their own
([doc/design_review.rst](doc/design_review.rst), Review of frame ends back
to back).

The die is an L: a 613.44 x 613.44 um bounding box less its upper-right
306.72 x 306.72 um quarter (the notch), 282,231 um2 in all. The side is now
held at that frozen value, and the synthesized top with its partitions and
SRAMs fills it at 52.8% starting utilization. The origin is the outer
lower-left corner. The chip-level view of the block, its pins, clocks,
timing views, exceptions, power, resets and scan, is in
[doc/integration.rst](doc/integration.rst).

Closed:

- Release 1.0: the release run r012 with the sign-off's release bars, SIGNOFF
  PASS on every level, the record check included (each level's main figures
  within 2% of [runs/signoff.csv](runs/signoff.csv), written by r011).
- Sign-off of both partition variants: SIGNOFF PASS, 27 checks each, with
  mutants 29 of 30 and 17 of 20 (south) and 29 of 30 and 19 of 20 (west),
  coverage 98.9% of lines and 97.4% of branches.
- Sign-off of the top: SIGNOFF PASS, 31 checks, DRC, LVS, levels, goals
  and record included, with mutants 28 of 30 and 20 of 20, coverage 98.8% of
  lines and 97.9% of branches, power 268.1 mW on the workload.
- The project's own checks: flat timing across both levels in both modes at
  SS and FF, the lane report, the clock figures with every sink, the IR drop
  per rail over the levels, the floorplan checks of both levels, the SLVT
  share, the scan shift simulation of all three routed netlists, the
  four-state run and the read-back of the hand-off views (`make readback`).
- Cut frames: all 25 contexts of every port close in one burst with frame
  ends of 4 to 64 bytes, as the last phase of the sign-off's fragments run,
  with no word lost and no section missing (seeds 1 to 5).
- Bank bit errors are injected in the sign-off's workload run through a bank
  model, as read and in stored words, so SEC-DED correction counts in the
  bench, coverage and mutants.
- Resets: the reset runs sweep every pclk and core_clk cycle of an APB
  handshake, and every forwarded and core cycle of a word through a receive
  FIFO, each reset alone and together. The sweep found the interface
  specification's PSLVERR window after a reset (4 pclk cycles) longer than
  the bridge's (2), with every early access served correctly, and the
  specification was corrected.
- The core_clk skew counts every sink. The top's SRAM clock pins are fed from
  the tree by arrival (run r010), which took the top's skew with them from
  100.4 ps to 66.0 ps.
- The hand-off: `make handoff` builds the top's GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF and SDC, and each partition's GDS, LEF and Liberty,
  each timing view in a session of its own corner. The read-back found the
  top's LEF blocking the notch and reset tables off their templates; both
  were fixed in the view stage, and the read-back passes in r012, with 114
  arcs compared. The lane report is [runs/lane_report.txt](runs/lane_report.txt).
- The view's core_clk clock tree path, 17 to 27 ps short of flat timing at
  its latest pin, carries no derate: without derates, flat timing at TT puts
  the latest register within 0.6 ps of it. The integration notes tell the
  chip to add its own 5%.
- DRC on further draws of both partition variants: seeds 2, 3 and 4, 36 of
  121 windows each beside the default draw, with no marker (r011, the same
  layout as r012).
- DRC on the top's seed-2 draw, 769 more of its 3,844 windows, on the build
  of r012 after the run (`make drc-draws DRC_SEEDS=2 DRC_LEVELS=fhr_top`):
  PASS, with no judged marker.
- The top's sign-off feeds its grid at the bump sites
  ([signoff/fhr_top_power.toml](signoff/fhr_top_power.toml), held equal to the
  grid stage's output), where before every M9 strap was fed.

Open:

- The shortest frame ends in a row lose words (`bench_short_tails` in
  `signoff/pending`): with all 25 frame ends of a port in 12-byte XGEM frames,
  13 or 14 words a port are lost. They need about 16 job entries in the
  partition (about 14% of its cell area, more than the frozen outline holds)
  or fewer link messages for each frame end.
- Frame ends that drop late long sections in a row lose words
  (`bench_drop_tails` in `signoff/pending`, review F4): one port takes four
  in a row and loses 2 words at five, and all eight ports at once lose 594 to
  616 words with seven each, and 233 to 239 with a single one each
  (`make bench-drop-tails`). On eight ports the FREEs of written descriptors
  wait for the top's single reclaim engine and stop their ports' link FIFOs.
  A queue of four written descriptors in each `link_rx`, built on the branch
  `written-free-queue` and run on the RTL only, took the one-section case from
  233 to 239 words to 44 to 57; the rest wait at the page map's single free
  port (review, Changes that the link monitor points to). It is not in
  release 1.0.
- Commits that wait behind the top's commit queues with `HOLD` 2 and 64 ns
  slots are dropped at append and all counted, but the same burst loses 42 to
  56 words at the ports (`bench_commit_hold` in `signoff/pending`, review F6,
  `make bench-commit-hold`), first while the partitions' job queues are full
  and then while commits wait behind a wheel that stops for each drop at append.
- Mutants that survive in release 1.0: at the top 11 (read-side reset of
  port 1's receive FIFO) and 23 (port 4's forwarded clock inverted), each
  with its reason in the test plan and none proved equivalent; in the
  partition's default draw 12, 92, 97 and 99 (south) and 12 and 97 (west).
  Since the release, new steps of the errors, reset_rx and APB runs catch
  92, 99 and 12 in hand-made copies of those mutants at every port of their
  layout (test plan, Default draws of the partition), and 97 is left with its
  reason. On that bench, in the landing check's trial on commit 848c284, the
  sign-off's mutant check of the south partition's default draw caught 30 of
  30 and 19 of 20, with 97 the only survivor, and the west draw, run on its
  own at commit 4f8c7d8, gave the same. The top's draw was not run on it. The partition's second draw (seed 2, south) left 13, 17,
  33, 92, 106 and 108 on the bench of release 1.0.
- The drop-count crossing of the receive FIFO is swept by the reset_min run
  (even seeds) with ports stalled at their `QUOTA`, which lose a word in every
  rx_fwd_clk cycle. A lost word alone, and the shorter write of a burst that
  starts on a falling edge, are not set up (test plan, Receive FIFO drop count).
  The sweep lengthens that run from 18.2 to 23.0 us of simulated time.
- The bench's twelve runs take 71 to 74 s together in r012, with the other
  level's run beside them, against the 40 s that the sign-off advises, which
  slows gate-level runs and mutants. With the drop-count sweep (commit 2fd9634)
  they took 70 s and 272 us of simulated time in a bench-only sign-off run on a
  shared machine.
- The top's DRC ran on two draws of 769 of its 3,844 windows each (the default
  and seed 2), and not on the rest.
- The flat setup margin at SS is 0.98 ps, on the functional-mode bound of a
  scan input into a partition's receive FIFO, and the top's hold margin at FF
  is 3.8 ps.
- The page allocator's opening comment gives its free port's order as the
  release engine, the reclaim engine, then FREE messages; the RTL serves FREE
  messages ahead of the reclaim engine, as the interface specification says.
  The comment is wrong, and is left for the next change of the RTL.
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
| `make bench-short-tails` | The cut frames with every frame end in the shortest XGEM frame, a listed miss |
| `make bench-drop-tails` | Late long sections closed in the shortest XGEM frames on all eight ports at once, a listed miss |
| `make bench-commit-hold` | Commits behind the queues with `HOLD` 2 and 64 ns slots on all eight ports at once, a listed miss |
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
