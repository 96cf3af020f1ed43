032: release 2.0 from a clean checkout
======================================

Release 2.0 is commit 124c23c. A fresh clone of it with an empty build/ ran
``make gds`` (12 minutes) and then ``make signoff`` (50 minutes): the
project's own checks, the whole sign-off and the clock figures. The clone
was taken at b59cf2b while the figure that the record check reads was being
renewed, and moved forward to 124c23c, which adds only that figure to
runs/signoff.csv, before ``make signoff`` started. The final DEF has the
digest that eco/trial/base_def.sha256 holds, so the trial of Runs, 031 was
made on this layout::

    86979cbd027bec9a0530de4acf6eae16941ecaea95c2a3572755341f492b83af  6_final.def

The project's own checks::

    6_final.def: 463634 instances, 2435 on clock nets, 0 offenders
    scan shift: 8 chains, 10,483 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 5,860 hold buffers, 36,709 of 734,554 um2 cell area, 5.00% (limit 6%), passed

The sign-off::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 196 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm: 31 passed; not applicable: frozen, rebuilt, levels

The clock figures on that run's extraction::

    clock figures ss_100C_1v60: core_clk port registers within 0.299 ns of the tree's mean of 5.954 ns (bound 0.35 ns), passed
    clock figures ss_100C_1v60: axi_clk port registers within 0.105 ns of the tree's mean of 5.899 ns (bound 0.35 ns), passed
    clock figures ss_100C_1v60: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, -0.043 ns (bound 0.20 ns), passed
    clock figures ff_n40C_1v95: core_clk port registers within 0.069 ns of the tree's mean of 2.045 ns (bound 0.35 ns), passed
    clock figures ff_n40C_1v95: axi_clk port registers within 0.042 ns of the tree's mean of 2.081 ns (bound 0.35 ns), passed
    clock figures ff_n40C_1v95: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, 0.029 ns (bound 0.20 ns), passed

===================================  ==============  ==============  ==============
Figure                               Release 1.0     Release 2.0     Bound
===================================  ==============  ==============  ==============
Setup slack, ss_100C_1v60            +0.253 ns       +0.323 ns       +0.25 ns
Hold slack, ff_n40C_1v95             +0.131 ns       +0.112 ns       +0.10 ns
Port skew (sign-off)                 0.436 ns        0.299 ns        0.35 ns
Phase at crossing registers, slow    -1.027 ns       -0.043 ns       0.2 ns
Phase at crossing registers, fast    -0.320 ns       +0.029 ns       0.2 ns
Hold buffers                         5.49%           5.00%           6%
Workload power (estimate)            142.82 mW       143.61 mW       145.68 mW
Clock power (estimate)               14.66 mW        15.24 mW
Clock pin slew, tt_025C_1v80         117 ps          117 ps          150 ps
Mean core arrival, slow (sign-off)   5.447 ns        6.001 ns
Mean AXI arrival, slow (sign-off)    4.423 ns        5.936 ns
Cell area                            739,011 um2     734,554 um2
Wire length                          8,822,186 um    8,704,486 um
Wire capacitance, ss_100C_1v60       1,889.95 pF     1,846.05 pF
Synthesized cells (sign-off count)   55,633          55,588
===================================  ==============  ==============  ==============

Release 1.0's figures are from Runs, 022, and its phase from Runs, 030. The
sign-off arrivals include the clock port's driving cell, and the clock
figures do not.

Release run and record
----------------------

``signoff run signoff/sas_ecm.toml --release`` on the same build, with its
own --out (``-j 4``, about 70 minutes), passed with ``"release": true`` and no
check left out::

    PASS  faults       5 of 5 items passed, 442 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm: 31 passed; not applicable: frozen, rebuilt, levels

The sign-off command refuses ``--record`` together with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the figures were recorded by a run of their own,
``signoff run --only bench,size,placement,routing,power,slack,exceptions
--record``, which renews every figure that runs/signoff.csv holds
(74 minutes at ``-j 3``, beside the release run)::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL sas_ecm (not signed off): 7 passed; not applicable: record; ...

Six figures moved from release 1.0's: cell area 739,011 to 734,554 um2,
hold slack +0.131 to +0.112 ns, power 142.82 to 143.61 mW, setup slack
+0.253 to +0.323 ns, synthesized cells 55,633 to 55,588 and wire length
8.822 to 8.704 mm. The endpoint count under the exceptions (1,848) was
renewed before the clean-checkout run.

Hand-off views
--------------

``make handoff`` wrote every view from this run and read each back. The
abstract check and the timing model check passed. The abstract equals
release 1.1's, line for line, but for the antenna figures of the pins
(``ANTENNA*`` lines), which follow the new routing inside. The timing
readback of the netlist with the hand-off SPEF and SDC failed its own 5 ps
tolerance on the hold slacks in both modes::

    timing: func setup at ss_100C_1v60, worst slack 0.323 ns, 0.323 ns at sign-off
    timing: func hold at ss_100C_1v60, worst slack 0.162 ns, 0.156 ns at sign-off
    timing: func setup at ff_n40C_1v95, worst slack 3.903 ns, 3.897 ns at sign-off
    timing: func hold at ff_n40C_1v95, worst slack 0.107 ns, 0.112 ns at sign-off

The worst hold paths start at AXI input ports, whose budgets count from a
reference register at the AXI tree's mean. The hand-off SDC names one
reference register for both corners, where sign-off picks one at each
corner. After the trim the AXI port registers spread over 0.15 ns at the
slow corner, against 0.07 ns in release 1.0, so the choice now moves those
slacks by up to 6 ps. The views are as intended. The check stays as it is
and is listed as a miss in the README. The shift mode's readback gives the
same two hold figures.
