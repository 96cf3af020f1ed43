037: release 3.0 from a clean checkout
======================================

Release 3.0 is commit 699f40e. Its figures were first renewed in
runs/signoff.csv by a run of their own on the working build, since sign-off
refuses ``--record`` together with ``--release``::

    signoff run signoff/sas_ecm.toml --only bench,size,placement,routing,power,slack --record
    N/A   record       11 figures were written to runs/signoff.csv, not compared

The exceptions check was left out of that run, because its timing audit
takes over half an hour, so its figures (8 exceptions over 1,848 endpoints)
stayed as release 2.0 recorded them, and the whole run below compares them.

A fresh clone with an empty build/ ran ``make gds`` at 6768d09 while the
record run was waiting its turn, and was moved forward to 699f40e, which
adds only documents, the trial's base digest, runs/signoff.csv and
signoff/pending, before ``make signoff`` started. Every stage was then
unchanged. The final DEF has the digest of the trial's base (Runs, 036)::

    f7ecf1951e1bfef3139ac4e131437835ca6e9153c165f52a239362dcc1f70809  6_final.def

The project's own checks::

    6_final.def: 464289 instances, 3693 on clock nets, 0 offenders
    scan shift: 8 chains, 10,483 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 5,632 hold buffers, 34,488 of 753,344 um2 cell area, 4.58% (limit 4%), failed



The sign-off::

    FAIL  electrical   17 of 19 items passed, 477 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst antbuf30303/A 1.644 ns (at most 1.5), phy_tx_data[355] 1.584 ns (at most 1.5)
    PASS  clocks       16 of 16 items passed, 2165 s
    PASS  drc          3 of 3 items passed, 2482 s
    PASS  lvs          10 of 10 items passed, 1663 s
    OPEN  goals        6 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 206 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 1926, recorded as 1848 (within 0.02)
    SIGNOFF FAIL sas_ecm (not signed off): 28 passed; failed: electrical, record; open: goals; not applicable: frozen, rebuilt, levels

Every other check passed, the lock (tb/ equal to its locked copy), bench,
coverage (100% of lines and branches), mutants (30 of 30, 20 of 20),
equivalence, crossings, slack (setup +0.353 ns, hold +0.141 ns), power, IR
drop (1.0 mV a rail) and antennas among them. The goal that is open is
power_mw (147.45 mW against 140.0). The three slew pins are the inputs of two
antenna buffers and one output port on long data wires, and the record fails
on the exceptions' endpoint count that the record run left out. Both are
listed in signoff/pending with their cause. ``make signoff`` took 55 minutes
(exit 2).

The clock figures on that run's extraction::

    clock figures ss_100C_1v60: clk reaches 10467 registers through 10 to 24 clock cells, 16.5 on average
    clock figures ss_100C_1v60: core_clk mean insertion delay 5.175 ns (bound 5.20 ns), skew 0.653 ns (bound 0.70 ns), passed
    clock figures ss_100C_1v60: core_clk port registers within 0.299 ns of the tree's mean of 5.175 ns (bound 0.35 ns), passed
    clock figures ss_100C_1v60: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, 0.006 ns (bound 0.20 ns), passed
    clock figures ff_n40C_1v95: core_clk port registers within 0.093 ns of the tree's mean of 1.790 ns (bound 0.35 ns), passed
    clock figures ff_n40C_1v95: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, 0.009 ns (bound 0.20 ns), passed

The power breakdown on that run::

    clock tree power: 17.85 mW (limit 13 mW), failed

The release run (``signoff run signoff/sas_ecm.toml --release``) was not
made, since the clean run had already failed and the session's time was
spent.

Hand-off views
--------------

``make handoff SIGNOFF_VERDICTS="PASS OPEN FAIL"`` wrote every view from the
clean run and read each back. The SDCs are one for each mode and corner, and
the readback gives sign-off's slacks to the picosecond::

    abstract check: passed
    model check: passed
    timing: func hold at ss_100C_1v60, worst slack 0.330 ns, 0.330 ns at sign-off
    timing: func hold at ff_n40C_1v95, worst slack 0.141 ns, 0.141 ns at sign-off
    timing: shift hold at ss_100C_1v60, worst slack 0.330 ns, 0.330 ns at sign-off

The abstract equals release 2.0's (Runs, 032) line for line once the pins'
antenna lines are left out of both, checked with diff: no line differs
without them, and 55,261 lines differ with them.

Moved build
-----------

The build of an earlier candidate (Runs, 035, attempt 6) was moved, as a
link, from the working checkout to a second clone of its commit (aac799b) at
another path, and ``make gds`` ran there in 78 seconds. No stage ran again::

    synth: inputs unchanged since the last run
    floorplan: inputs unchanged since the last run
    place: inputs unchanged since the last run
    cts: inputs unchanged since the last run
    grt: inputs unchanged since the last run
    route: inputs unchanged since the last run
    final: inputs unchanged since the last run
    gds: inputs unchanged since the last run

Figures
-------

===================================  ==============  ==============  ==============
Figure                               Release 2.0     Release 3.0     Bound
===================================  ==============  ==============  ==============
Setup slack, ss_100C_1v60            +0.323 ns       +0.353 ns       +0.25 ns
Hold slack, ff_n40C_1v95             +0.112 ns       +0.141 ns       +0.10 ns
Core mean insertion, slow            5.954 ns        5.175 ns        5.2 ns
Core skew, slow                      0.899 ns        0.653 ns        0.70 ns
Port skew (sign-off)                 0.299 ns        0.299 ns        0.35 ns
Phase at crossing registers          -0.043, +0.029  +0.006, +0.009  0.2 ns
Clock pin slew, tt_025C_1v80         117 ps          137 ps          150 ps
Hold buffers                         5.00%           4.58%           4%
Clock tree power (estimate)          15.24 mW        17.85 mW        13.0 mW
Workload power (estimate)            143.61 mW       147.45 mW       140.0 mW
Mean core arrival, slow (sign-off)   6.001 ns        5.223 ns
Mean AXI arrival, slow (sign-off)    5.936 ns        5.145 ns
Cell area                            734,554 um2     753,344 um2
Wire length                          8,704,486 um    9,069,669 um
Synthesized cells (sign-off count)   55,588          55,700
===================================  ==============  ==============  ==============

Release 2.0's figures are from Runs, 032. The phase is AXI less core at the
slow and the fast corner.
