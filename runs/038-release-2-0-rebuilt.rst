038: release 2.0 rebuilt
========================

A fresh clone of 124c23c, release 2.0, with an empty build/ ran ``make gds``
(12 minutes) and then ``make signoff``, which found every stage unchanged
and ran the project's own checks, the whole sign-off and the clock figures.
Both ran while release 3.0's layout was still being redone, before release
3.0's commit, and no other sign-off ran beside the sign-off step. The
clone holds 124c23c's files alone, so its result does not depend on when it
ran.

The final DEF has release 2.0's digest, as in Runs, 032::

    86979cbd027bec9a0530de4acf6eae16941ecaea95c2a3572755341f492b83af  6_final.def

The project's own checks and the sign-off::

    scan shift: 8 chains, 10,483 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 5,860 hold buffers, 36,709 of 734,554 um2 cell area, 5.00% (limit 6%), passed
    PASS  faults       5 of 5 items passed, 176 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm: 30 passed; not applicable: lock, frozen, rebuilt, levels
    clock figures ss_100C_1v60: every figure against its bound, passed
    clock figures ff_n40C_1v95: every figure against its bound, passed

The lock check had nothing to compare, since this clone lies in a folder
with no locked copy beside it, where run 032's clone had one, so 30 checks
passed against 31. ``make signoff`` took 49 minutes after the 12 of ``make
gds``.

Every figure that the sign-off reports equals run 032's:

===================================  ==============  ==============
Figure                               Run 032         This run
===================================  ==============  ==============
Setup slack, ss_100C_1v60            +0.323 ns       +0.323 ns
Hold slack, ff_n40C_1v95             +0.112 ns       +0.112 ns
Port skew                            0.299 ns        0.299 ns
Clock latency, skew (sign-off)       6.001, 0.899    6.001, 0.899
Clock slew, tt_025C_1v80             117 ps          117 ps
Workload power (estimate)            143.61 mW       143.61 mW
Clock power (estimate)               15.24 mW        15.24 mW
Wire length                          8,704,486 um    8,704,486 um
Cell area                            734,554 um2     734,554 um2
===================================  ==============  ==============

The release run of 124c23c was not repeated.
