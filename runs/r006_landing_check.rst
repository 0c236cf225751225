r006: the landing check and where its mutants run
=================================================

The landing check (``make ci``) first ran the sign-off's mutants on the top,
``signoff run signoff/fhr_top.toml --only lock,design,bench,mutants -j 6``, on
a clean clone of 4953953. The mutant build of the top takes the whole design
as its RTL reader flattens it, eight partitions included: 170 MB of sources
and 300 MB of C++ in 98 files, with 4.4 GB for the model's conversion. One of
its files was still compiling, on one core, 80 minutes after the build began,
so the run was stopped with no result.

The partition's configuration draws its mutants from the partition's RTL
alone, and its bench is the top's bench with the partition tested where it
stands. That build is 0.4 MB of mutated RTL, and the whole check took 364 s
at 4 cores on 1490d5b. So the landing check runs the mutants of the
partition (``signoff/fhr_port.toml -D variant=south``), and the top's run
with ``make signoff``.

============  ==========================  ================  ===========
Commit        Mutants over all modules    In control logic  Result
============  ==========================  ================  ===========
1490d5b       25 of 30 (83.3%)            17 of 20          fails (85%)
70341a2       29 of 30 (96.7%)            18 of 20          passes
============  ==========================  ================  ===========

The survivors at 1490d5b got better tests in the fragments and errors runs,
and the three left are explained in the testbench plan. On a clean clone of
b6aed27, with the shared limits beside it as the landing machine has them,
the whole check ended with ``ci: 10 passed, 0 failed`` in about 12 minutes:

======================================  ======
Step                                    Time
======================================  ======
top: lock, design, bench, coverage      59 s
partition: lock, design, bench,         163 s
mutants
reference model tests                   under 1 s
four-state run                          1 s
partition flow to global placement      19 s
floorplan check                         7 s
equivalence of the stitched netlist     29 s
early sign-off, south partition         108 s
early sign-off, west partition          66 s
early sign-off, top                     about 210 s
======================================  ======

Coverage at f2e7a65 was 98.3% of lines and 97.0% of branches.
