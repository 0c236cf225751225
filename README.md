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

The picture is the routed top of the closing run r024 (commit 5ce8b7d): the
eight partitions on their PHY edges, the sixteen banks in mirrored pairs
around the inner corner of the L, the descriptor and wheel SRAMs in the
vertical arm, and the stream pins on its top edge. The notch belongs to the
OLT's timing unit. `make picture` redraws it from the routed DEF.

## State

The RTL mends four faults left by the repairs of release 1.1's faults, each
with a test in the bench that fails on the RTL of commit 99b59bc and passes
on this one (Closed, below). Run r024 built every level from the mended RTL
and ran the sign-off on every level
([runs/r024_closing.rst](runs/r024_closing.rst)): the partitions at commit
e7d0b77 and the top at commit 5ce8b7d. The two
commits hold the same RTL and bench; the commits between them change only
the top's flow scripts (the SRAM clock feeds, the input and hold ECOs and
the clock ECO) and documents. Every figure below names its run, and the
figures of this page come from r024 unless a row names another run.

**No level is signed off whole in r024.** The sign-off runs did not all
finish before this commit landed. Both partition variants passed every
check that had reported (24 checks at the south variant and 22 at the west), among them slack, clocks, bench,
coverage, equiv, lvs and routing; gatesim failed at both by time-out, since the gate-level runs of the fragments run (south) and the errors run (west) gave no verdict within the sign-off's 20 minutes each on the loaded machine and the runs behind them did not start, and mutants (at the west variant also power and ir) had not finished. The top's full run at commit
5ce8b7d passed its first ten checks (lock, rebuilt, design, size, structure,
equiv, crossings, grid, placement and bench) and was then stopped by the
machine's out-of-memory killer, while its mutants check compiled two mutated
netlists of about 20 GB each beside the partitions' runs. A run of the top's
remaining checks without mutants, gatesim and drc followed (passed lock, coverage, rtl, macros, electrical, parasitics, slack and corners, while power, ir, exceptions, clocks, constrained, sdc, routing, lvs and levels had not reported when the run was stopped to land this commit). The
top's mutants, gatesim and drc checks did not run on this layout. The
project's own checks ran: flat timing misses at the stream port, lane 4's
spread and the top's starting utilization fail, the rest pass (below).

| Level | Closing run r024 | r022 and r023 (before the four repairs) |
|---|---|---|
| fhr_port-south | not finished: gatesim FAILED (time-out), 24 checks passed, mutants unfinished when the runs were stopped to land this commit | r023: SIGNOFF PASS, 26 checks |
| fhr_port-west | not finished: gatesim FAILED (time-out), 22 checks passed, mutants, power and ir unfinished when the runs were stopped to land this commit | r023: SIGNOFF PASS, 26 checks |
| fhr_top | not finished: full run stopped by the out-of-memory killer after 10 checks passed; the run of the remaining checks passed lock, coverage, rtl, macros, electrical, parasitics, slack and corners, while power, ir, exceptions, clocks, constrained, sdc, routing, lvs and levels had not reported when the run was stopped to land this commit | r022: SIGNOFF OPEN, 29 checks passed, goals open on the listed die-area goal only |
| Own checks | failed: flat timing (stream port at SS, below), lane 4's spread (62.3 ps, 50 allowed) and the top's starting utilization (53.4%, 52% within 1 point); passed: the clock targets in flat timing, the partitions' floorplan and scan targets, the scan shift simulation of all three levels, the four-state run and the read-back | r022: all passed |

The repairs, in the interface specification's terms:

- N, the next slot to start, never stays 576 or more slots behind the slot
  time. Whenever it lies 576 to 32,767 slots behind, whether release is
  enabled or not, it moves on by whole laps of the wheel to 320 to 575
  slots behind, so the sections filed meanwhile are dropped late and
  counted, their flows marked, and new sections are accepted again within
  about 3,000 cycles (Starting a slot).
- An age-out or reclaim close of a context that the pipeline does not hold
  is made beside it, so a frame that waits for a page never delays it, and
  the close frees the pages that frame may wait for. A frame whose own
  context's close is pending is given up and counted in `BUFFER_DROP`
  (Reassembly; Bursts and XGEM frames).
- The top grants up to two pages and two descriptors a cycle for the block,
  still one grant a port a cycle, so frame-end bursts on every port give no
  section up while the buffer holds free pages and descriptors (Messages).
- The page map takes every page of four FREEs a cycle, one lane for each
  pair of ports, beside the release and reclaim engines' frees, so drops at
  frame end for any frame check, late ones included, no longer hold the
  links (Bursts and XGEM frames). The interface's exclusion of such drops
  from the line-rate promise is gone.

The top grew from 77,392 to 88,191 cells in synthesis with the page map's
lanes and the second grants, and each partition from 28,577 to 30,429 cells
with the closes beside the pipeline. The L keeps its 639.36 um side.

## Targets and results

Timing is at SS (0.63 V, 100 C) and FF with 5% derates and the clock
uncertainty, on extracted parasitics. The runs are listed in
[runs/runs.csv](runs/runs.csv), and the sign-off's figures are its record
in [runs/signoff.csv](runs/signoff.csv).

| Target (requirements) | r024 | Before the four repairs (r022, r023) | State |
|---|---|---|---|
| core_clk 1,036.8 MHz (0.9645 ns), partitions | setup +57.3 ps (south), +89.1 ps (west) at func SS; hold +10.0 / +10.7 ps at func FF (the sign-off's slack check, 30 of 30 items each) | setup +91.7 / +79.6 ps; hold +10.1 / +9.9 ps | met |
| core_clk, top by its partition views | the timing runs of the top's partial sign-off read setup +7.8 ps (func SS) and hold +17.9 ps (SS) and +4.1 ps (func FF); its slack check passed | setup +9.9 ps (func SS), hold +9.3 ps (func FF) and +3.3 ps (shift FF) | met |
| core_clk, whole block, flat, both modes | setup -13.7 ps at SS (m_axis_tready into the release engine; +69.3 ps at FF), hold -9.6 ps at SS and +4.7 ps at FF at the stream outputs (shift +17.8 ps SS, +10.2 ps FF) | setup +8.6 ps SS, hold +22.7 ps SS and +10.7 ps FF | not met (Open) |
| Lane capture at 777.6 MHz DDR, every bit of eight lanes | setup 7.5 to 67.9 ps (lane 4 lowest), hold 105.8 to 177.0 ps at SS | setup 69.3 to 69.9 ps, hold 102.9 to 130.8 ps at SS | met |
| Lane: insertion 150 ps, skew 25 ps, spread 50 ps | 92.9 to 105.0 ps, at most 3.9 ps, 4.0 to 62.3 ps at SS: lane 4's 13 data bits carry three hold buffers each from the route ECO (functional hold is over 130 ps at both corners, so they answer the flow's shift-side budget on the functional inputs), about 60 ps over its other five bits ([runs/lane_report.txt](runs/lane_report.txt)) | 95.9 to 107.9 ps, at most 5.4 ps, at most 38.7 ps at SS | not met (lane 4's spread) |
| core_clk insertion 595 ps | 591.2 ps at SS (370.9 ps at FF) | 584.3 ps | met |
| core_clk skew 80 ps in a level, 100 ps across, every sink (SRAM clock pins included) | 77.6 ps top, 17.7 ps partition, 93.4 ps across at SS; 79.8 ps top and across at FF | 59.5 ps top, 19.0 ps partition, 59.5 ps across | met |
| Partition about 26,000 cells | 30,429 cells in synthesis at CONTEXTS = 25 | 28,577 | over the plan by 17%, under the 52,000 ceiling |
| Top: corrected plan of 56,000 cells, ceiling 112,000 | 88,191 cells in synthesis | 77,392 | under the ceiling |
| Die at most 376,309 um2 (bounding box of the frozen L) | 639.36 x 639.36 um, 408,781 um2 (the L 306,586 um2) | the same | not met, listed |
| Starting utilization 58% / 52% | 57.9% partition, 53.4% top (the floorplan checks) | 58.0% partition, 52.5% top | not met at the top (52% within 1 point) |
| Channels between partitions at most 12 um | 11.61 to 11.66 um | the same | met |
| SLVT at most 28% of cells | about 4.7% over the block (1.9% and 2.0% in the partitions, 11.9% in the top), counted from the final netlists with fill, decap and tap cells left out; `make check-targets-final` did not run | 5.24% over the block | met |
| Static IR drop 3% per rail (2% top, 1% partition) | VDD 0.35% at the south partition (its sign-off's ir check); the top's and the west variant's ir checks had not reported | VDD 1.10%, VSS 0.92% | not measured in full |
| Power | not read from r024's runs | 276.3 mW for the top at TT | for information |
| No word lost at line rate on eight ports, without backpressure | 0 in the sign-off's twelve runs (seeds 1 to 5), which now hold the four faults' inputs, and in the late short drops that release 1.1 listed. One listed input gives sections up while the pool is dry, without losing words | one input listed for lost words, one for sections | met; one input listed for sections |
| Release latency at most 9 cycles, counted as in the interface specification (Latency) | 9 cycles where an append is filed as the slot falls due, otherwise 8 (design specification, Release latency). The bench's own count is 7 in the sign-off's build | the same | met |
| One beat per cycle while a slot streams | `bench_release_stall_cycles` 0 | 0 | met |
| Routing to M6 / M7 | routing check passed at both partitions (5 of 5 items each); the top's had not reported | routing check passed at both levels | met at the partitions, not measured at the top |

The listed items in `signoff/pending`, each with its run (bench of commit
465675f):

| Item | Run | Outcome on seeds 1 to 5 |
|---|---|---|
| The die-area goal (`fhr_top:goals:die_area_um2`) | the top's sign-off | the L's bounding box is 639.36 x 639.36 um, 408,781 um2, against the frozen 376,309 um2 |
| Three whole 2-page frames behind the 25 shortest frame ends of every burst (`bench_short_whole`) | `make bench-short-whole` | No word lost. One to three sections a port given up for buffer on seeds 1, 2, 3 and 5 (54, 447, 158 and 486 words of sections that had to leave), none on seed 4, while the sections hold all 256 descriptors |
| The errors run's overflow phase with its guard that a word was lost (`bench_overflow_reach`) | `make bench-overflow-reach` | fails on every seed: no port loses a word, so the count of lost words is tested only at 0 |

The late short drops that release 1.1 listed (`make bench-drop-short`, 25
late 3- or 4-page sections a port on all eight ports) lose no word and miss
no section on seeds 1 to 5 with the page map of four FREEs a cycle, and the
inputs that release 1.1 listed before them still pass (`make
bench-drop-written`, `bench-desc-burst`, `bench-long-ends`). Given-up
sections of `bench_short_whole` are what the interface specifies for an
input that runs the pool dry; the one-grant allocator gave up the same
sections, so their cause is the buffer's capacity in descriptors.

## Closed and open

Closed in r024, each fault with its bench phase, which fails on the RTL of
commit 99b59bc and passes here on seeds 1 to 5 (test plan, Limits of the
buffer and of line rate):

| Fault of the repairs at 99b59bc | Phase (run) | On the RTL of 99b59bc |
|---|---|---|
| Sections filed more than 32,767 slots before an enable of release waited a wrap of the slot time and left as if on time | sections filed across forward steps of the time of day, release off since reset and cleared at `HOLD` 20 (reset_core) | `LATE_DROP` and `RELEASED` 0 after 100 slots, then `APPEND_DROP` 8 and every next section lost |
| A port at its `QUOTA` whose waiting frame needs a page in the last words of a burst kept its open contexts until its next burst, for good when disabled | contexts that age out behind a frame waiting for a page, one port enabled and one disabled (errors) | `AGE_OUTS` 0 after 19 slots, 912 free pages, both waiting frames lost, a `HOLD` write refused |
| Frame-end bursts beside whole short frames gave sections up while the top held free descriptors | frame ends at the block's grant rate, four rounds on all eight ports (tod_step) | one section given up and lost on seeds 1, 4 and 5 |
| Frame ends dropping 3- to 4-page sections for a bad FCS on every port at once lost words | frame ends dropped for a bad FCS, six rounds of four and one of twelve a port (late) | `RX_OVERFLOW` 36 to 47 words a port on seed 1, good frames lost, `XGEM_HEC_ERR` from the lost words |

Also closed in r024:

- The late short drops that release 1.1 listed (`bench_drop_short`) lose no
  word on seeds 1 to 5, and the interface's line-rate promise no longer
  excludes drops at frame end.
- A busy context at its `QUOTA`: a frame whose own context's close is
  pending is given up, so a 1,040-byte first fragment at a `QUOTA` of 8 on a
  disabled port ages out 16 slots after its burst instead of holding its
  pages (a probe outside the repository, seed 1).
- The interface specification's latency across empty slots: each empty slot
  between slot N and the last streamed slot adds 5 cycles to the cycle after
  that slot's last beat, and the 9-cycle bound counts from the later of that
  cycle and the due cycle (Latency).
- The core clock's insertion and skew on the new layout (591.2 ps and 77.6
  ps at SS), after three changes to the top's flow: SRAM clock feeds chosen
  without a wire term, a setup repair after the input ECO's slew repair, and
  a clock ECO that also slows the earliest top sinks (design specification,
  core_clk tree).
- Partition mutant 92 of r020's draw (credits never 0) is caught again by
  the errors run's credit phase of late 9-page sections, on scratch copies
  of both variants.

Closed in earlier runs and unchanged here: the seven faults of release 1.1
(r021, r022; their phases stay in the bench), the derivation of each
line-rate input at its worst case (design specification, Frame ends back to
back), the link's review and the review of the store's shared read cycle
with their tests ([doc/design_review.rst](doc/design_review.rst)), the link
model (`make model`) and the descriptor map check (test plan).

Open:

- Sign-off of every level in r024 is not complete. Both partition
  variants failed gatesim by time-out: the gate-level runs of the fragments
  run (south) and the errors run (west) gave no verdict within 20 minutes
  each, on a machine loaded with three sign-off runs, and the runs behind
  them did not start. The bench's four new phases add about 100 us of
  simulated time to the runs that time out. Mutants had not finished at
  either variant when this commit landed. The top's full run was stopped by
  the out-of-memory killer in its mutants check, and its mutants, gatesim
  and drc checks did not run on this layout; a run of its other checks
  passed lock, coverage, rtl, macros, electrical, parasitics, slack and corners, while power, ir, exceptions, clocks, constrained, sdc, routing, lvs and levels had not reported when the run was stopped to land this commit.
- Flat timing across both levels misses at the stream port at SS: setup by
  13.7 ps from `m_axis_tready` into the release engine and hold by 9.6 ps at
  the `m_axis_tdata` outputs. The constraints count the stream's budgets
  from the mean clock arrival of the registers in view. In the whole block
  that is 558 ps, at a partition's register, later than the mean of the
  top's own registers that the top's layout and sign-off see, so the top
  meets these paths alone while the whole block misses them. The input and
  hold ECOs allow 25 ps and 10 ps for that difference, which r024's tree
  exceeds by the misses (about 40 and 20 ps would cover them, an estimate);
  no layout with a larger allowance has run.
- The two listed inputs above (`bench_short_whole`, `bench_overflow_reach`)
  and the die-area goal.
- No known input loses a word in a receive FIFO, so `RX_OVERFLOW`'s count
  of lost words is tested only at 0 in operation, and top mutant 102 of
  r022's draw (the receive FIFO's full flag in a cycle without a write)
  would survive.
- The bench's twelve runs took 343 s at the top and 362 s at the south partition in r024's sign-offs on the loaded machine (88 to 108 s before the four phases, measured alone) in r024's sign-off, against the
  40 s it advises; the four new phases add about 100 us of simulated time.
- DRC on further draws of the closing layouts did not run; the sign-off's
  default draw is the one in the table above.
- Weaknesses found while making the repairs, not yet tested or mended:
  - A whole frame without a context that needs more pages than its port's
    `QUOTA` leaves waits for the receive FIFO's mark, and on a disabled port
    for good (found by reading the RTL).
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
changes. In r024 each partition reached GDS with its views in about 8
minutes and the top in about 15 (6 threads each). The top's sign-off needs
the machine to itself: in r024, run with 9 jobs beside both partitions'
runs, its mutants check compiled two mutated netlists of about 20 GB each
while its driver held 15 GB, and the out-of-memory killer stopped it. In
r022, alone with 12 jobs, it took about 109 minutes, most of it in DRC. The
partitions' runs with 3 jobs each took over three hours in r024 on the
shared machine, most of it in mutants and gatesim.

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
