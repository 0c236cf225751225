r023: sign-off of the partitions on the bench of commit 5344dfc
================================================================

Run r023 signs off both partition variants again at commit 5344dfc, whose
RTL, constraints and partition layouts are r021's and whose bench adds the
gap-mark check of commit 3907517 and the overflow phase of commit 1083997.
No stage ran again: the build is the one that r021 and r022 used. The two
runs went side by side with 7 cores each and ``--record``, as the
``signoff`` target runs them, into their own output folders, so that the
reports of r021 that the top's levels check read in r022 stayed in place.
A first start with 3 cores each, beside a trial of the landing check, was
stopped after 24 minutes and started again with 7.

::

  fhr_port-south: SIGNOFF PASS fhr_port-south: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  fhr_port-west: SIGNOFF PASS fhr_port-west: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Both runs took 56 minutes (10:36 to 11:32), most of it in mutants (3,200 and
3,234 s). Timing, clocks, IR drop, DRC and LVS gave r021's figures, since
the layouts are the same: setup +91.7 ps (south) and +79.6 ps (west), hold
+10.1 and +9.9 ps at FF. The power at TT is 8.42 and 8.00 mW from the new
bench's activity (8.38 and 7.97 mW in r021). The bench's twelve runs took 88
and 89 s.

The mutant draw differs from r021's. It caught 30 of 30 in the draw over all
modules and 17 of 20 in control logic on both layouts, and left 94, 99 and
101:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Mutant
     - Change
     - State
   * - 94 (control)
     - ``section_end.sv`` line 371: the flow compare of flow entry 5 stuck
       at 1 in the update of ``gap_pending``, so every sequencer drop sets
       that entry's bit and every commit clears it
     - left by this run's bench; the descriptor pool phase of commit
       203054d, after this run, catches it on the check's own mutated
       netlist of the south layout (test plan, Default draws of the
       partition on commit 5344dfc)
   * - 99 (control)
     - Bit 1 of ``step`` taken as 0 at the adder's input (the DESC part
       count)
     - left, with the written reason of the test plan
   * - 101 (control)
     - Entry 3 of the receive FIFO not cleared by the write side's reset
     - left, with the written reason of the test plan

The record of both partitions in ``runs/signoff.csv`` is this run's.
