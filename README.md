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

The picture is the routed top of the closing run r022 (commit 56a3e9b): the
eight partitions on their PHY edges, the sixteen banks in mirrored pairs
around the inner corner of the L, the descriptor and wheel SRAMs in the
vertical arm, and the stream pins on its top edge. The notch belongs to the
OLT's timing unit. `make picture` redraws it from the routed DEF.

## State

The RTL repairs seven faults of release 1.1 (tag `release-1.1`), each with a
test in the bench that fails on release 1.1's RTL and passes on this one
(test plan, the phases named in Closed below). Run r021 built every level
from the repaired RTL at commit 5072c52 and signed off both partition
variants ([runs/r021_closing.rst](runs/r021_closing.rst)). The closing run
r022 laid the top out again at commit 56a3e9b, which adds a clock ECO stage
to the top's flow and changes nothing else, and signed it off
([runs/r022_closing.rst](runs/r022_closing.rst)). The partitions' layouts
did not change from r021 to r022, and run r023 signed both variants off
again at commit 5344dfc with that commit's bench
([runs/r023_partitions.rst](runs/r023_partitions.rst)). Every figure below
names its run. The
commits between r021 and r022 add documents, run records and a bench check
of the gap marks behind given-up sections (commit 3907517), which r022's
sign-off ran and r021's did not. The commits after r022 change no RTL,
constraint or layout script: they add documents, run records and a bench
phase that checks the count of words lost in a receive FIFO (commit
1083997), which r023's sign-off of the partitions ran and the top's has
not. The last bench change, bursts of flows 0 to 13 in the descriptor-pool
phase (commit 203054d), came after r023, and no sign-off has run it.

**The closing layouts are signed off at every level but for the listed
die-area goal.** Both partition variants end in SIGNOFF PASS in r021 and
again in r023 with the bench of commit 5344dfc, on the layouts that r022
keeps. The top ends in SIGNOFF OPEN in r022: 29 checks
passed (lock, rebuilt, design, size, structure, placement, bench, crossings,
coverage, equiv, grid, parasitics, electrical, slack, corners, gatesim,
macros, power, rtl, ir, mutants, exceptions, clocks, constrained, sdc,
routing, lvs, drc and levels), and only goals stays open, on the die-area
goal that `signoff/pending` lists. That is the best verdict this outline can
reach. The project's own checks passed in r022, flat timing with every clock
target met.

| Level | Closing runs (r022 at 56a3e9b, r023 at 5344dfc) | r020 (release 1.1, 9721743) |
|---|---|---|
| fhr_port-south | r023: SIGNOFF PASS, 26 checks, record written (r021: the same) | SIGNOFF PASS with release bars, 27 checks |
| fhr_port-west | r023: SIGNOFF PASS, 26 checks, record written (r021: the same) | SIGNOFF PASS with release bars, 27 checks |
| fhr_top | r022: SIGNOFF OPEN, 29 checks passed, goals open on the listed die-area goal only, record written | SIGNOFF FAIL with release bars: failed only the listed die-area goal |
| Own checks | r022: all passed, flat timing with the core clock's insertion at 584.3 ps (595 allowed) and the top's skew at 59.5 ps (80 allowed) at SS | all passed |

The repairs, in the interface specification's terms:

- A section filed before the first `release_enable` after core reset
  streams within `GRACE` of its release slot or is dropped and counted. N
  follows the slot time before that enable only while the buffer is empty.
- A port never holds its bus for want of pages or descriptors. While its
  receive FIFO holds 21 words or more, a frame that waits for a page or
  descriptors, or a finished section that waits for its descriptor, is
  given up whole and counted in the new partition counter `BUFFER_DROP`
  (0x5C), and the flow's next section is marked. The receive FIFO grew
  from 16 to 32 words so that this mark stays above what a burst of frame
  ends fills (design specification, Receive FIFO high-water mark). A port
  that reaches its `QUOTA` with open contexts therefore recovers, and a port
  whose descriptors run out drops sections, not words.
- A context ages out only when its idle time is above `AGE_LIMIT` and below
  32,768 slots, so a backward step of the time of day ages out nothing.
- The link FIFOs at the top and the credits grew from 12 to 20 entries a
  port, which cover a head WRITE's longest wait at a bank behind the seven
  other ports, 18 cycles (design specification, Link credits and receive
  FIFOs). Eight ports sending the same traffic at the same time lose no word.
- Frame ends right behind whole short frames: the page allocator still
  grants one page and one descriptor a cycle for the block, and the waiting
  frame ends sit in the job queue and the receive FIFO of 32 words, which
  covers the burst that lost a word with 16 (design specification, Frame
  ends back to back).
- The APB bridge's held response changes only when the core side answers an
  access, never on a core reset, so an answer crossing into pclk at a core
  reset completes whole or with PSLVERR. An assertion in the bridge checks it.

The partitions grew with the receive FIFO of 32 words and the top with the
link FIFOs of 20 entries, so the L grew from a 626.40 um to a 639.36 um side
at the starting utilization of 52%, further past the die-area goal of the
frozen outline (listed).

## Targets and results

Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the clock
uncertainty, on extracted parasitics. The runs are listed in
[runs/runs.csv](runs/runs.csv). The sign-off's figures are its record in
[runs/signoff.csv](runs/signoff.csv): the partitions' from r023 and the
top's from r022. The partitions' layout figures below are r021's, which
r023 repeats on the same layouts, and the top's and the whole block's are
r022's.

| Target (requirements) | r021 (5072c52) and r022 (56a3e9b) | Release 1.1, r020 | State |
|---|---|---|---|
| core_clk 1,036.8 MHz (0.9645 ns), partitions | setup +91.7 ps (south), +79.6 ps (west); hold +10.1 / +9.9 ps | setup +58.1 / +46.6 ps; hold +11.1 / +11.2 ps | met |
| core_clk, top by its partition views | r022: setup +9.9 ps (func SS), hold +9.3 ps (func FF) and +3.3 ps (shift FF), all 36 slack items | setup +24.7 ps SS, hold +10.8 ps FF | met |
| core_clk, whole block, flat, both modes | r022: setup +8.6 ps SS, hold +22.7 ps SS and +10.7 ps FF (shift +10.7 ps FF) | setup +12.6 ps SS, hold +11.5 ps SS and +5.8 ps FF | met |
| Lane capture at 777.6 MHz DDR, every bit of eight lanes | setup 69.3 to 69.9 ps, hold 102.9 to 130.8 ps at SS | setup 48.6 to 78.1 ps, hold 123.1 to 154.6 ps | met |
| Lane: insertion 150 ps, skew 25 ps, spread 50 ps | 95.9 to 107.9 ps, at most 5.4 ps, at most 38.7 ps at SS ([runs/lane_report.txt](runs/lane_report.txt)) | 77.1 to 82.5, 3.4, 15.2 ps | met |
| core_clk insertion 595 ps | r022: 584.3 ps at SS (368.6 ps at FF); r021 had 606.7 ps | 579.3 ps | met |
| core_clk skew 80 ps in a level, 100 ps across, every sink (SRAM clock pins included) | r022: 59.5 ps top, 19.0 ps partition, 59.5 ps across, at SS; r021 had 81.9 ps in the top | 67.2, 14.8, 67.2 ps | met |
| Partition about 26,000 cells | 28,577 cells at CONTEXTS = 25 | 27,468 | over the plan by 10%, under the 52,000 ceiling |
| Top: corrected plan of 56,000 cells, ceiling 112,000 | 77,392 cells in synthesis | 69,790 | under the ceiling |
| Die at most 376,309 um2 (bounding box of the frozen L) | 639.36 x 639.36 um, 408,781 um2 (the L 306,586 um2) | 626.40 um side, 392,377 um2 | not met, listed |
| Starting utilization 58% / 52% | 58.0% partition, 52.5% top | 57.9%, 52.4% | met |
| Channels between partitions at most 12 um | 11.61 to 11.66 um | 11.61 to 11.72 um | met |
| SLVT at most 28% of cells | r022: 5.24% over the block (2.49% and 2.41% in the partitions, 12.53% in the top), fill, decap and tap cells left out | 4.31% over the block | met |
| Static IR drop 3% per rail (2% top, 1% partition) | VDD 1.10% (0.31% partition in r021 + 0.78% top in r022), VSS 0.92% (0.29% + 0.63%), from the sign-off's ir check at every level, the top fed at its bump sites (813 and 720 feed points) | VDD 1.13%, VSS 0.94% | met |
| Power | r022: 276.3 mW for the top at TT, which counts each partition at the power of its own run in r021 (8.38 mW south, 7.97 mW west) | 270.2 mW top | for information |
| No word lost at line rate on eight ports, without backpressure | 0 in the sign-off's twelve runs (seeds 1 to 5), whose phases now also hold the seven faults' inputs. Lost in one listed input; a second listed input gives sections up without losing words (below). The errors run's overflow phase, added after r022, loses words on purpose with an input outside the promise, to check their count | 0 in the sign-off's runs; five listed inputs | not met: one input listed, one listed for sections |
| Release latency at most 9 cycles, counted as in the interface specification (Latency) | 9 cycles where an append is filed as the slot falls due, otherwise 8 (design specification, Release latency). The bench's own count is 7 in the sign-off's build | the same | met |
| One beat per cycle while a slot streams | `bench_release_stall_cycles` 0 | 0 | met |
| Routing to M6 / M7 | routing check passed at the partitions in r021 (5 of 5 items each) and at the top in r022 (5 of 5) | routing check passed at both levels | met |

The core clock's insertion and the top's skew missed their targets in the
flat timing of r021 at SS, by 11.7 and 1.9 ps, at a register of port 2's
link FIFO that the tree builder estimated 25 ps earlier than it routed. In
r022 the top's clock ECO stage (design specification, core_clk tree) moved
30 clock cells on the latest sinks' paths to a faster flavour of the same
outline, and both figures are met with 10.7 and 20.5 ps to spare. The
sign-off command's own clock checks passed at both partitions in r021 (13 of
13 items each; port skew 50.6 ps against 64.3) and at the top in r022 (13
of 13 items).

Two inputs stay listed in `signoff/pending`, each with its run (bench of
commit 5072c52):

| Input | Run | Outcome on seeds 1 to 5 |
|---|---|---|
| 25 late 3- or 4-page sections a port (no written descriptor) dropped on all eight ports at once, four short frames behind them (`bench_drop_short`) | `make bench-drop-short` | 615 words lost in the receive FIFOs on seed 1; `drop_lost_words` 1,241, 1,229, 1,189, 1,303 and 1,277 with the short frames behind them. Two such sections a port with two frames behind lose none |
| Three whole 2-page frames behind the 25 shortest frame ends of every burst (`bench_short_whole`) | `make bench-short-whole` | No word lost. Two to three sections a port given up for buffer on seeds 2, 3 and 5 (447, 158 and 486 words of sections that had to leave), none on seeds 1 and 4 |

The short drops' cause is the page map's one free a cycle: their FREEs wait
at the top and hold the link FIFOs and credits, and a late drop is no want
of buffer, so the high-water mark does not act. Three inputs listed before
now pass on seeds 1 to 5: late 9-page drops (`make bench-drop-written`, 6,
7 and 13 a port), 31 whole 60-byte frames ahead of the frame ends
(`make bench-desc-burst`) and 13 long frame ends a port
(`make bench-long-ends`, with and without a release backlog of 12).

## Closed and open

Closed in r021 (commit 5072c52) and signed off in r021 and r022, each fault
with its bench phase, which fails on release 1.1's RTL (be49698) and passes
here on seeds 1 to 5 in the sign-off's runs:

| Fault of release 1.1 | Phase (run) | On release 1.1's RTL |
|---|---|---|
| Sections filed before the first `release_enable` after core reset left a wheel lap late | filed before the first release enable (reset_core) | `LATE_DROP` 0, sections streamed about 254 slots late, next sections unmarked |
| A port whose open contexts and a waiting frame held its `QUOTA` stopped for good | quota held by open contexts (errors) | `RX_OVERFLOW` rising by about 124 to 156 words, `AGE_OUTS` 0, later frames missing |
| A backward step of the time of day aged out every open context | backward steps with a frame open (tod_step) | `AGE_OUTS` 2 on every port, all 16 frames missing |
| Words lost at 80% of line rate with the same traffic on every port | equal traffic on every port, six rounds (workload); 45 rounds in `make bench-equal-rounds` | 1 word lost on port 0, seeds 1 to 5 |
| A frame-end burst right behind whole short frames lost a word | frame ends behind 24 whole short frames (tod_step); the fault's own input in `make bench-frame-ends` | 1 to 3 words on seeds 1, 5 and 6 of 1 to 6 (the fault's own input lost none on 12 seeds) |
| With the descriptor pool used up, the port lost hundreds of words | descriptor pool run out at 1,024 ns slots (workload); 15 us in `make bench-buffer-shortage` | 100 to 400 words a port, seeds 1 to 5 |
| A core reset could tear an APB read answer crossing into pclk | read answer across a core reset (reset_core), and an assertion in the bridge that a core reset leaves the held response unchanged | the assertion fails at each of the run's three core resets; the ports cannot show the tear in a zero-delay simulation |

Also closed in r021 and r022:

- The interface specification's gaps and false statements: the latency
  bound across empty slots (5 cycles each), C of a frame closed by a
  fragment with PLI 0 (at its header word B), the key-index count at the
  trailer, one-word bursts, a burst that lost its last word, `CTRL.enable`
  only after `init_done`, the gap-mark rule for flows that go forward, the
  inputs that the line-rate promise excludes, and the release latency as the
  interface counts it (8 cycles, 9 when an append is filed as the slot falls
  due). The `presetn` row stays as it was, because the pins do show
  `apb_pready` = 1, `apb_pslverr` = 1 and `apb_prdata` = 0 from the second
  `pclk` edge of the reset, with or without an access.
- Three listed inputs of release 1.1 now lose no word on seeds 1 to 5 (above).
- Sign-off of both partition variants in r021 and r023 (SIGNOFF PASS,
  record written in r023), and of the top in r022 (SIGNOFF OPEN with only
  the listed die-area goal open, 29 checks passed). The project's own checks
  passed in r022.
- The core clock's insertion and the top's skew at SS, missed in r021, met
  in r022 by the top's clock ECO stage (584.3 ps against 595, 59.5 ps
  against 80).
- The receive FIFO's full flag in a cycle without a write, and the count of
  words lost in operation: the errors run loses words in every receive FIFO
  behind late short sections and checks that `RX_OVERFLOW` counts them
  exactly (commit 1083997). It fails on the top's mutant 102 of r022's
  sign-off, which that sign-off's bench left alive, on the sign-off's own
  mutated design (run r022's record).

Closed in earlier runs and unchanged here: the derivation of each line-rate
input at its worst case (design specification, Frame ends back to back),
the link's review and the review of the store's shared read cycle with their
tests ([doc/design_review.rst](doc/design_review.rst)), the link model
(`make model`), the descriptor map check (test plan), and DRC on further
draws of r020's layouts (seed 2 of the top, seeds 2 to 4 of both
partitions).

Open:

- The die-area goal (`fhr_top:goals:die_area_um2` in `signoff/pending`):
  the L is 639.36 um a side, 408,781 um2, against the frozen 376,309 um2.
- The two listed inputs above.
- Mutant survivors. The partitions' draws in r023, with the bench of commit 5344dfc, caught 30 of 30 and 17 of 20 on both variants and left 94, 99 and 101 (r021's draw had left 19, 93 and 102 besides 99 and 101, which the check of commit 3907517 catches). 99 and 101 have written arguments in the test plan, not proofs. 94 (the pending gap bit of flow entry 5 set by every sequencer drop) is caught by the descriptor-pool phase of commit 203054d, added after r023, on the check's own mutated netlist of the south layout, and a trial of the landing check at commit 9ab12cd, whose mutants check of the south variant runs that bench, left only 99 and 101; no whole sign-off has run it. The top's draw in r022 left 13, 23 and 30 (as in r020 and r021, with their arguments) and 102 (control), which the overflow phase added after that run catches (Closed); the top's sign-off has not run that bench.
- The bench's twelve runs took 88 and 89 s at the partitions in r023 and 92 s at the top in r022's sign-off, and 108 s in a run of the sign-off's lock, design, bench and coverage checks at the final bench (commit a30c3a2), against the 40 s it advises. The faults' phases add about 55 us of simulated time to the 298 us before, the overflow phase 1 to 2 s and the bursts of flows 0 to 13 about 3 us.
- DRC on further draws of the closing layouts did not run; the sign-off's
  default draw passed at both partitions in r021 and r023 and at the top in
  r022 (820 windows).
- Weaknesses found while making the repairs, not yet tested or mended:
  - No legal input stops a port any more, so no run loses a word at a
    reset, and the lost-word count's crossing into core_clk under resets
    (interface specification, Resets at the ports) is not swept (test plan,
    Resets at a QUOTA stop).
  - Words are lost at fewer drops than the listed input: four late 3- or
    4-page sections a port with four short frames behind them lose 1 to 21
    words a port on seeds 1 to 5, and the same with the sections dropped for
    a bad FCS instead of late lose 6 to 16 on seed 1 (probes outside the
    repository, commit 56a3e9b). The interface specification's promise now
    excludes both kinds of drop; the cause is the page map's one free a
    cycle, which is not mended.
  - A section that the sequencer gives up has already passed the flow table,
    so a pending bit marks the flow's next commit. For a flow whose sections
    end out of SEQ_ID order (a backward time step) that can be a mark the
    gap-mark rule does not give.
  - A frame that waits for a page with fewer than 21 words behind it in the
    receive FIFO waits until more words arrive, and age-outs wait with it.
    No word is lost.
  - After a full round of eight ports at one bank the round-robin pointer
    sits on the last winner, so the next full round serves the same port
    last again. Every section starts in bank 0 or 8, and one-word first
    fragments on every port at once were not tried.
  - The bench counts the release latency one cycle short of the interface's
    count (8 where the interface counts 9).
  - The equal-traffic phase fails on release 1.1's RTL only from its fixed
    start time, and the frame-end phase on two of seeds 1 to 5, so a timing
    change of the RTL could let either pass on a faulty design.
  - A section filed more than 32,767 slots before the first enable (2.1 ms
    at 64 ns slots) leaves a wrap of the slot time late, counted as on time.
    The reference model does not hold the rule for N before the first
    enable.
  - Frame ends that each open a page (sections of 129 to 132 bytes) while
    six whole frames a port begin to stream lose no word on r021's RTL in a
    probe outside the repository (seeds 1 and 2), but sections go missing
    there (6 and 11 errors of that probe's scoreboard), which are not yet
    counted or explained. That input is not in the bench.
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
| `make bench-drop-short`, `bench-short-whole` | The two listed inputs (seed and size variables in the Makefile) |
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
changes. In r021 each partition reached GDS with its views in about 4
minutes and the top in about 15 (6 threads each), and both partition runs
took 77 minutes side by side with 7 cores each, most of it in mutants. In
r022 the top's run took about 109 minutes with 12 cores, most of it in DRC
(820 windows at about five a minute), with the own checks beside it. The
top's run needs about 33 GB of memory: start nothing large beside it.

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
