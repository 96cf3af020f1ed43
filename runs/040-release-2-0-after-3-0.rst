040: release 2.0 rebuilt after release 3.0
==========================================

Release 3.0's commit (b6e78e0) was made and its documents written before
this run. A fresh clone of 124c23c, release 2.0, in a folder with the locked
copy beside it and an empty build/, ran ``make gds`` (15.5 minutes, beside a
CI run of the main line) and then ``make signoff`` (53 minutes, with a layout
build of release 3.0 beside it and no other sign-off). The clone holds
124c23c's files alone.

The final DEF has release 2.0's digest, as in Runs, 032 and 038::

    86979cbd027bec9a0530de4acf6eae16941ecaea95c2a3572755341f492b83af  6_final.def

The project's own checks and the sign-off, as ``make signoff`` printed them::

    scan shift: 8 chains, 10,483 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 5,860 hold buffers, 36,709 of 734,554 um2 cell area, 5.00% (limit 6%), passed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 3200 s
    PASS  clocks       16 of 16 items passed, 3200 s
    PASS  drc          3 of 3 items passed, 3453 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 263 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm: 31 passed; not applicable: frozen, rebuilt, levels
    clock figures ss_100C_1v60: core_clk at 10483 all registers, insertion 5.413 to 6.312 ns, mean 5.954 ns, skew 0.899 ns
    clock figures ss_100C_1v60: every figure against its bound, passed
    clock figures ff_n40C_1v95: every figure against its bound, passed

The lock check compared this time, since the clone lay beside the locked
copy, so 31 checks passed, as in Runs, 032.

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
