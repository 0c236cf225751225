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

The picture is the top's floorplan after detailed placement (run r005): the
eight partitions on their PHY edges, the sixteen banks in mirrored pairs
around the inner corner of the L, the descriptor and wheel SRAMs with the
release engine's fence in the vertical arm, and the stream pins on its top
edge. The notch belongs to the OLT's timing unit. `make picture` redraws it
from the latest placed database.

## Targets and results

Figures are from commit d7100e5 unless a run says otherwise. Timing is at
SS (0.63 V, 100 C) with 5% derates and the clock uncertainty, after detailed
placement with ideal clocks and placement parasitics: no clock tree, routing
or extraction exists yet, so no figure below is a sign-off figure. The runs
are in [runs/](runs/runs.csv).

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| core_clk 1,036.8 MHz (0.9645 ns), partitions | WNS +65.3 ps (south), +56.9 ps (west), TNS 0 | r004, placement | met at placement |
| core_clk, top | WNS +80.7 ps, TNS 0 | r005, placement | met at placement |
| rx_fwd_clk 777.6 MHz, capture | WNS +76.7 ps (south), +79.2 ps (west) | r004, placement | met at placement |
| scan_clk 100 MHz, top | WNS +56.0 ps | r005, placement | met at placement |
| Partition about 26,000 cells, CONTEXTS 16 to 48 | 26,242 cells at CONTEXTS = 25 | r001, r004 | set |
| Top about 19,000 cells | 56,273 cells without buffers and ties; the sign-off's size check (at most 1.5 times the locked 38,000) passes | r005, synthesis | open: 3 times the estimate |
| Starting utilization 58% / 52% | 57.9% partition, 52.2% top (L of 613.44 um less a 306.72 um notch) | r002, r004 | met |
| Channels between partitions at most 12 um | 11.88 to 11.99 um | r004 | met |
| SLVT at most 28% of cells | 1.9% partition, 2.4% top, at synthesis | r004, r005 | met at synthesis |
| No word lost at line rate on eight ports | `bench_lost_words` 0 | bench, workload | met |
| Release latency at most 9 cycles | 8 cycles | bench, workload | met |
| One beat per cycle while a slot streams | 77 idle cycles between sections of one slot (goal 0) | bench, workload | open |
| Routing to M6 / M7 | set in the flow; nothing routed yet | | not run |
| core_clk insertion 595 ps, skew 80 / 100 ps | no clock tree yet | | not run |
| Lane: insertion 150 ps, skew 25 ps, spread 50 ps | no clock tree yet | | not run |
| Static IR drop 3% (2% top, 1% partition) | not analysed | | not run |
| Sign-off at both levels | early sign-off (constraints and taps) passes at both levels; no whole run yet | CI | open |

## State

The RTL is at full size (25 reassembly contexts per port, sixteen 2048x39
banks, the descriptor and wheel SRAMs) and passes all twelve runs of the
self-checking testbench, with no word lost at line rate and a release latency
of 8 cycles. The protocol models of the link and of the context pipeline pass
(`make model`, 10 passed and 0 failed, about 5.5 minutes). Both partition
variants and the top are placed on designed floorplans, and slow-corner
timing at placement is met on core_clk and rx_fwd_clk at both levels.

Closed:

- The specification ([doc/plan.rst](doc/plan.rst)), the interface
  ([doc/interface.rst](doc/interface.rst)) and the review table
  ([doc/design_review.rst](doc/design_review.rst)), kept to the RTL as built.
- CONTEXTS set at 25 by trial synthesis (run r001).
- Constraints of both levels in the `func` and `shift` modes. The early
  sign-off passes lock, placement taps, sdc, constrained and exceptions at both
  levels.
- The landing check (`make ci`, about 13 minutes on 8 cores): lock, design
  and bench at both levels, coverage of the whole RTL (98.3% of lines and
  97.0% of branches at f2e7a65, against 90%), mutants of the partition's RTL (29 of 30 caught
  over all modules and 19 of 20 in control logic on both layouts at 9c874e0, against 26 and 14), the
  reference model's tests, the four-state run, the partition's flow through
  global placement with its floorplan check and an equivalence proof of the
  stitched netlist against the RTL, and the early sign-off of every level.
  Its last trial before this landing, on a clean clone of commit b6aed27,
  ended with 10 passed and 0 failed in about 12 minutes.
- The surviving mutants are explained in the testbench plan
  ([tb/test_plan.rst](tb/test_plan.rst)). Of the default draw, one acts only
  in test mode and one cannot be reached from the ports. A second draw
  (seed 2) leaves 23 and 24 of 30 caught on the two layouts, below the bar,
  and its open cases are listed there.

Open:

- Mutants of the top's own RTL: the sign-off's mutant build of the top
  compiles the whole flattened design into one model, which had not finished
  compiling after 80 minutes, so it is left to `make signoff` and has no
  result yet. The landing check runs the mutants of the partition's RTL, whose
  bench is the same.
- 77 idle cycles between sections of one slot against the locked goal of 0.
- The top's own logic is 56,273 cells against the requirements' estimate of
  19,000 and the locked planned size of 38,000; the sign-off allows 57,000.
- Everything after placement: scan flush, clock trees, routing, GDS, the
  hand-off views, the flat timing and lane reports, IR drop, and the whole
  sign-off at both levels. No RTL freeze has been declared.
- The partition views that the top is placed on come from unrouted partitions
  with ideal clocks, so they are estimates.
- No bench run injects bank bit errors, so SEC-DED correction is not tested by
  the bench.

The design is not signed off.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The landing check (the test command): lock, design and bench at both levels, coverage, mutants of the partition's RTL, the reference model's tests, the partition flow through global placement with its floorplan check and an equivalence proof, and the early sign-off of every level |
| `make synth-all` | Synthesis of both partition variants and the top |
| `make place DESIGN=fhr_port_south` | A partition variant through detailed placement (also `fhr_port_west`) |
| `make top-place` | The top through detailed placement |
| `make early DESIGN=...` | The sign-off of constraints and taps before routing |
| `make xcheck` | The four-state run: no control output unknown after reset |
| `make model` | The protocol models (outside CI, about 6 minutes) |
| `make signoff` | Every level and the sign-off command on each |
| `make picture` | The layout picture above |

The build folder is `build/`, which a developer makes a link to a folder
under `/var/cache`. Stages run again only when the content of an input
changes.

The project needs the installed `signoff` command (the sign-off: only SIGNOFF
PASS counts as signed off), the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest, and the Murphi model
checker for `make model`. The synthesis, layout, simulation and equivalence
tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | The RTL: `common/` (package and wrappers), `port/` (the partition), `top/`, `synthesis/` (the clock gate cell that synthesis reads) |
| `tb/` | The self-checking testbench and its twelve runs |
| `model/` | The reference model (Python) and the protocol models (`murphi/`) |
| `tests/cases/` | Known-answer vectors that the model writes for the bench |
| `constraints/` | The SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | The layout stages and each level's floorplan, pins and power grid |
| `mk/`, `Makefile` | The build |
| `signoff/` | The sign-off configurations, the locked limits and the open items (`pending`) |
| `scripts/` | The project's own checks and the landing script |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`) and the review table (`design_review.rst`) |
| `runs/` | The run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | Everything that names the tools |
