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

The picture is the routed top (run r007): the eight partitions on their PHY
edges, the sixteen banks in mirrored pairs around the inner corner of the L,
the descriptor and wheel SRAMs in the vertical arm, and the stream pins on its
top edge. The notch belongs to the OLT's timing unit. `make picture` redraws
it from the routed DEF.

## Targets and results

Figures are from the layouts built from a clean build folder on commit
7a044fb (run r007), each judged by a whole run of the sign-off command.
Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the clock
uncertainty, on extracted parasitics. The runs are in
[runs/](runs/runs.csv), and the sign-off's own figures in
[runs/signoff.csv](runs/signoff.csv).

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| core_clk 1,036.8 MHz (0.9645 ns), partitions | setup +45.7 ps (south), +59.5 ps (west); hold +10.1 / +10.9 ps | r007, sign-off | met |
| core_clk, whole block, flat | setup +13.0 ps SS, hold +26.7 ps SS and +10.6 ps FF, both modes | r007, flat timing | met |
| core_clk, top by its partition views | setup +16.5 ps (SS), hold +12.7 ps (FF), both modes, all 36 slack items | r007, sign-off | met |
| Lane capture at 777.6 MHz DDR, every bit of eight lanes | setup 41 to 78 ps, hold 130 to 162 ps at SS | r007, lane report | met |
| Lane: insertion 150 ps, skew 25 ps, spread 50 ps | 77 to 79 ps, 3.2 ps, 4.6 ps at SS | r007, lane report | met |
| core_clk insertion 595 ps | 571.0 ps (SS, an SRAM clock pin) | r007, flat timing | met |
| core_clk skew 80 ps in a level, 100 ps across | 70.1 ps top, 17.7 ps partition, 70.1 ps across | r007, flat timing | met |
| Partition about 26,000 cells | 26,198 cells at CONTEXTS = 25 | r007, synthesis | met |
| Top about 19,000 cells | 55,560 cells in synthesis, buffers and ties included; the size check (at most 57,000 of the top's own logic) passes | r007 | open: about 3 times the estimate |
| Starting utilization 58% / 52% | 57.9% partition, 52.2% top | r002, r007 | met |
| Channels between partitions at most 12 um | 11.61 to 11.88 um | r007, floorplan check | met |
| SLVT at most 28% of cells | 3.15% south, 2.27% west, 12.94% top, 5.03% over the block | r007, target check | met |
| Static IR drop 3% (2% top, 1% partition) | partitions 0.42% (VDD) and 0.39% (VSS) at most; the top's ir check passed, but its figure and the sum per rail were not written | r007 | partitions met, sum open |
| No word lost at line rate on eight ports | `bench_lost_words` 0 | r007, bench | met |
| Release latency at most 9 cycles | 8 cycles | r007, bench | met |
| One beat per cycle while a slot streams | `bench_release_stall_cycles` 0 | r007, bench | met |
| Routing to M6 / M7 | 0 router violations at both levels | r007 | met |
| Sign-off, partitions | SIGNOFF PASS on both variants, 26 checks each | r007 | met |
| Sign-off, top | 24 checks passed; mutants (21 of 30) and constrained (unbounded scan_clk crossings) failed; drc, levels and goals not judged, the run stopped in DRC | r007 | open |

## State

The RTL is frozen. The freeze holds the RTL of commit 20d8b41, with the scan
bypass of the reset synchronizers built from kit cells, which the top's
crossing check called for. Any later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit.

The die is an L: a 613.44 x 613.44 um bounding box less its upper-right
306.72 x 306.72 um quarter (the notch), 282,231 um2 in all, which holds the
synthesized top with its partitions and SRAMs at 52.2% starting utilization.
The origin is the outer lower-left corner.

Closed:

- Both partition variants signed off: `signoff run signoff/fhr_port.toml -D
  variant=south` and `variant=west` ended in SIGNOFF PASS, 26 checks passed
  each, on the final layouts, with mutants of 29 of 30 caught (19 of 20 in
  control logic) and coverage of 98.2% of lines and 96.1% of branches.
- Every level reached GDS with its hand-off views (`make handoff`): the
  partitions' GDS, LEF and Liberty at SS, TT and FF, and for the top the GDS,
  netlist, SPEF, SDC, LEF and Liberty. Each timing view is written in a
  session with one corner loaded, from an SDC without set_driving_cell.
- Scan: four chains in each partition and four at the top, 36 ports, stitched
  by location. The scan shift simulation (`make scan-sim`) passes every chain
  of both partitions and of the top on the routed netlists.
- The project's own checks: flat timing across both levels in both modes at
  SS and FF, the lane report, the clock-tree figures, the floorplan checks of
  both levels and the four-state run (`make xcheck`) all pass on these
  layouts. Each check was seen to fail on bad inputs (run r008).
- Coverage runs in the landing check (`make ci`): 98.4% of lines and 97.2% of
  branches over the whole RTL with the bench as landed, against 90%.
- The specification ([doc/plan.rst](doc/plan.rst)), the interface
  ([doc/interface.rst](doc/interface.rst)) and the review table
  ([doc/design_review.rst](doc/design_review.rst)), kept to the RTL as built.

Open:

- The top's whole sign-off run on 7a044fb: 24 checks passed, among them
  slack (all 36 items, setup +16.5 ps at SS and hold +12.7 ps at FF), clocks,
  electrical, crossings, lvs, ir, grid, macros, power and gatesim. Two
  failed and three were not judged, each listed in `signoff/pending`:
  - constrained: the crossings between `scan_clk` and the functional clocks
    that the partitions' views show in shift mode, and the functional-mode
    paths into the partitions' `scan_in` pins, have no bound. The modes cut
    them with a clock group and false paths, where the check wants a
    `set_max_delay` bound on each. The constraint is not yet written.
  - mutants, below.
  - drc, levels and goals: the run was stopped for the landing after 374 of
    its 769 DRC windows. The partitions' DRC passes.
- The sum of each rail's IR drop over the levels (3%) could not be computed,
  because the top's stopped run wrote no report. The top's own ir check
  passed in that run.
- The top's mutant check caught 21 of 30 against the bar of 85% (listed in
  `signoff/pending`), on the bench of 7a044fb, whose hardest partition cases
  ran on ports 0 and 4 only. The bench now runs them on every port and reads
  every counter. On hand-made copies of the RTL with one survivor each, it
  catches five of the eleven, but the sign-off's mutant check has not run on
  it yet. The testbench plan gives the state of each survivor.
- A bench probe with two-page frames cut into fragments of about 70 bytes on
  all eight ports at once overflowed the receive FIFOs of ports 2 and 3 by 2
  and 6 words, after which an XGEM header failed its HEC. This has not been
  analysed against the specification, so the no-loss figure above holds for
  the bench's workload, not yet for that pattern. The bench keeps the
  four-way cut on ports 0 and 4.
- A second draw of the partition's mutants (seed 2) caught 23 and 24 of 30 on
  the two layouts, below the bar. The default draw, which the sign-off runs,
  passes. The open cases are in the testbench plan.
- The top's synthesized netlist is 55,560 cells against the requirements'
  estimate of 19,000 and the locked planned size of 38,000. The size check
  allows 57,000 and passes.
- The top's tree is built by the tree builder with the partitions' clock pins
  among its sinks. We did not check that the builder took the views'
  clock-tree path figures into account. The balance it reached is what flat
  timing measures, 70.1 ps of skew across the levels against 100.
- The SRAM views are typical only, so paths through the SRAMs are estimates
  with a 10% derate. The SRAM clock pins arrive 100 ps apart at SS.
- Bank bit errors are injected only by `make bench-ecc`, outside the sign-off,
  because they need forcing inside the bank wrappers. That run passes on
  7a044fb (73 corrected and 29 uncorrectable words, as expected).

The design is not signed off: SIGNOFF PASS at every level is required, and
the top's run did not reach it.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The landing check (the test command): lock, design, bench and coverage of the top, mutants of the partition's RTL, the reference model's tests, the four-state run, the partition flow through global placement with its floorplan check and an equivalence proof, and the early sign-off of every level |
| `make handoff` | Every level to GDS, with the hand-off views |
| `make signoff` | The hand-off, the sign-off command on each level, and the project's own checks; it fails if any of them fails |
| `make flat-timing lane-report` | Flat timing across both levels and the lane report, on the routed results |
| `make check-targets` | Cell flavours and IR drop across the levels, and both floorplan checks |
| `make scan-sim DESIGN=...` | The scan shift simulation of one level |
| `make xcheck` | The four-state run: no control output unknown after reset |
| `make synth-all`, `make place DESIGN=...`, `make top-place` | Synthesis and layout stages on their own |
| `make early DESIGN=...` | The sign-off of constraints and taps before routing |
| `make model` | The protocol models (outside CI, about 6 minutes) |
| `make picture` | The layout picture above |

The build folder is `build/`, which a developer makes a link to a folder
under `/var/cache`. Stages run again only when the content of an input
changes. From a clean folder, all three levels reached GDS with their views in
about 13 minutes on 15 cores (run r007). A whole sign-off run takes 20 to 30
minutes for a partition and about 90 for the top, whose mutant build compiles
the whole flattened design.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform of
the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD and KLayout (the picture
and the GDS merge), Python 3 with pytest, and the Murphi model checker for
`make model`. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | The RTL: `common/` (package and wrappers), `port/` (the partition), `top/`, `synthesis/` (the cell-level clock gate, clock mux and reset bypass that synthesis reads) |
| `tb/` | The self-checking testbench and its twelve runs |
| `model/` | The reference model (Python) and the protocol models (`murphi/`) |
| `tests/cases/` | Known-answer vectors that the model writes for the bench, and the good and bad inputs of the own checks (`checks/`) |
| `constraints/` | The SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | The layout stages and each level's floorplan, pins and power grid |
| `mk/`, `Makefile` | The build |
| `signoff/` | The sign-off configurations, the locked limits and the open items (`pending`) |
| `scripts/` | The project's own checks and the landing script |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`) and the review table (`design_review.rst`) |
| `runs/` | The run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | Everything that names the tools |
