039: release 3.0 with the slew repair
=====================================

The clean sign-off of Runs, 037 failed on three data pins over the 1.5 ns
slew limit at ss_100C_1v60, and on the exceptions figure that its record run
had left out. This run repairs the pins after detailed routing, renews the
record with the exceptions check, and judges the result from a clean
checkout.

Cause
-----

Each of the three pins sits at the far end of a single long wire, driven by
a buf_12 or an inv_12 that the repairs before routing had sized for it:

=======================  ====================  ======  ============  ===========
Load pin                 Driver                Length  Wire cap      Slew (ss)
=======================  ====================  ======  ============  ===========
``antbuf30303/A``        ``rebuffer20500``     800 um  510 fF        1.644 ns
``phy_tx_data[355]``     ``rebuffer10798``     990 um  476 fF        1.584 ns
``antbuf29473/A``        ``load_slew30569``    690 um  456 fF        1.573 ns
=======================  ====================  ======  ============  ===========

Length is the Manhattan distance from driver to load, and capacitance and
slew are from sign-off's slow-corner extraction. The flow's final report extracts with the
platform's rules and reads 1.303 and 1.252 ns on the two buffer inputs, so
it saw nothing over the limit. The drivers' own output slew is 0.65 to
0.71 ns. The rest is the wires' resistance, so a larger driver would not
help.

Fix
---

Detailed routing now ends with a slew repair (Plan, Slew repair), after the
clock trim. Its measure extracts the filled layout with the kit's
slow-corner rules in the open timer and read the three pins at sign-off's
figures to the picosecond::

    [INFO FLW-0971] slew0: 30 pins over 1.40 ns
    [INFO FLW-0974] round 1, net net20498 at 1.644 ns: slew_repeater33580 at (2201.1 949.2)
    [INFO FLW-0974] round 1, net phy_tx_data[355] at 1.584 ns: slew_repeater33581 at (2203.7 1326.0)
    [INFO FLW-0974] round 1, net net29527 at 1.573 ns: slew_repeater33582 at (2124.6 1029.6)
    [WARNING FLW-0973] round 1, net u_datapath.group_slice\[3\].buffer._0591_ at 1.487 ns left alone (clock net or no driver)
    [INFO FLW-0971] slew1: 27 pins over 1.40 ns

The message numbers were 970 to 975 in this build and are 990 to 995 in the
committed script, since the scan restitch uses the lower ones. The 27 pins
left are the inputs of 26 balance stages and the output of their clock gate
driver, all on one gated clock net at 1.487 ns, which the repair leaves
alone. The stage's detailed routing took 3 seconds, and the two measures
about 2.3 minutes each.

The layout was then built in a fresh clone of ca5f665 (``make gds``,
14 minutes from an empty build/), which gave the working build's final DEF::

    8a25324bc47888e1de1f4b1709e1ab6fbb77a7d7a778f93f9bb19a0468142c8e  6_final.def

``signoff run ... --only slack,electrical,power`` on the working build::

    FAIL  electrical   19 of 20 items passed, 374 s
            fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row ...: remove the row
    PASS  slack        42 of 42 items passed, 375 s
    PASS  power        4 of 4 items passed, 390 s
    figures: power_mw=147.43 period_ns=12.5 setup_slack_ns=0.35426 hold_slack_ns=0.14106

The row was removed. By the repair's last measure, the worst pin at the slow
corner outside the SRAMs is now on the clock net above, and the clock gate driver's load stays at 585 fF
against its limit of 585.9 fF, as in Runs, 037.

After the clean run the trim's two router options moved into the tools'
folder (8dc75a4). The tree, routing and finishing stages ran again on the
working build with them and gave the same final DEF digest, and a CI run in
a fresh clone of that commit passed in 10 minutes 21 seconds.

Record
------

The record was renewed by a run of its own, with the exceptions check this
time (32 minutes)::

    signoff run signoff/sas_ecm.toml --only bench,size,placement,routing,power,slack,exceptions --record
    PASS  exceptions   3 of 3 items passed, 1927 s
    figures: ... cell_area_um2=7.5339e+05 wire_length_um=9.0656e+06 power_mw=147.43 ...
             setup_slack_ns=0.35426 hold_slack_ns=0.14106 exceptions=8 excepted_endpoints=1926 max_delays_ns=26

Its one failure was the pending row for the endpoint count, which was then
removed, and runs/signoff.csv was committed with these figures (8759244).

Trial ECO
---------

The trial's base digest was moved to the repaired layout (b6e78e0) and the
trial run again in a copy of the clean build. The register file's cluster
still has its tie net on met3, and phy 0's mux now adds 858 um::

    [ERROR FLW-0985] no free spare mux among spare_regfile* with its tie net on li1 mcon met1 via met2
    [INFO FLW-0986] spare spare_phy0_21, about 872 um from the nets it joins
    [INFO FLW-0991] touched nets: 725.85 um of wire before, 1583.78 um after, 857.93 um added
    [ERROR FLW-0977] the change adds 857.93 um of wire, not under 250 um

Clean checkout
--------------

A fresh clone of ca5f665 with an empty build/ ran ``make gds`` beside the
record run, was moved forward to b6e78e0 (runs/signoff.csv, signoff/pending
and the trial's digest only), and ran ``make signoff`` there in 53 minutes.
No stage ran again. The project's own checks::

    6_final.def: 464290 instances, 3693 on clock nets, 0 offenders
    scan shift: 8 chains, 10,483 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 5,632 hold buffers, 34,488 of 753,389 um2 cell area, 4.58% (limit 4%), failed

The sign-off::

    PASS  electrical   19 of 19 items passed, 469 s
    PASS  slack        42 of 42 items passed, 471 s
    PASS  exceptions   3 of 3 items passed, 2131 s
    PASS  clocks       16 of 16 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 2473 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 147.43 (at most 140) [open: ...]
    PASS  faults       5 of 5 items passed, 205 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sas_ecm (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

Every other check passed: lock, bench, coverage (100% of lines and
branches), mutants (30 of 30, 20 of 20), equivalence, crossings, LVS,
antennas, IR drop (1.0 mV a rail) among them. ``make signoff`` exited with
an error, because the hold area and the power breakdown's clock bound fail.

The clock figures on that run's extraction equal Runs, 037's within a
picosecond, since the repair touched no clock net::

    clock figures ss_100C_1v60: core_clk mean insertion delay 5.174 ns (bound 5.20 ns), skew 0.653 ns (bound 0.70 ns), passed
    clock figures ss_100C_1v60: core_clk port registers within 0.298 ns of the tree's mean of 5.174 ns (bound 0.35 ns), passed
    clock figures ss_100C_1v60: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, 0.006 ns (bound 0.20 ns), passed
    clock figures ff_n40C_1v95: core_clk port registers within 0.092 ns of the tree's mean of 1.790 ns (bound 0.35 ns), passed
    clock figures ff_n40C_1v95: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, 0.009 ns (bound 0.20 ns), passed

The power breakdown::

    clock buffers and inverters      17.177  11.65%
    clock gates                       0.677   0.46%
    register clock pins              12.835   8.71%
    hold buffers                      1.716   1.16%
    other logic                      50.401  34.19%
    SRAMs                            64.546  43.78%
    leakage                           0.076   0.05%
    sum                             147.429          power_mw 147.429
    clock tree power: 17.85 mW (limit 13 mW), failed

Hand-off views
--------------

``make handoff SIGNOFF_VERDICTS="PASS OPEN"`` on the clean run wrote every
view and read each back in 5 minutes. The readback gives sign-off's slacks
to the picosecond at both corners and in both modes::

    abstract check: passed
    model check: passed
    timing: func hold at ss_100C_1v60, worst slack 0.330 ns, 0.330 ns at sign-off
    timing: func hold at ff_n40C_1v95, worst slack 0.141 ns, 0.141 ns at sign-off
    timing: shift hold at ff_n40C_1v95, worst slack 0.141 ns, 0.141 ns at sign-off

The abstract equals Runs, 037's, and so release 2.0's, once the pins'
antenna lines are left out: diff finds no other line. With them, 46 lines
differ, the antenna figures of the pins whose nets were routed again.

Release run
-----------

``signoff run signoff/sas_ecm.toml --release`` with its own output folder,
on the same clean build after ``make signoff`` (49 minutes)::

    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 147.43 (at most 140) [open: ...]
    SIGNOFF FAIL sas_ecm (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

The release bars allow no open row, so the power goal fails there, and
every other check passed as in the clean run. Release 3.0 is therefore not
signed off.


Before and after
----------------

=================================  ==============  ==============
Figure                             Runs, 037       This run
=================================  ==============  ==============
Pins over 1.5 ns at ss             3               0
Worst such pin, data net           1.644 ns        under 1.40 ns
Setup slack, ss_100C_1v60          +0.353 ns       +0.354 ns
Hold slack, ff_n40C_1v95           +0.141 ns       +0.141 ns
Workload power (estimate)          147.45 mW       147.43 mW
Cell area                          753,344 um2     753,389 um2
Wire length                        9,069,669 um    9,065,600 um
Trial ECO, phy 0's mux             867 um          858 um
=================================  ==============  ==============

Not checked
-----------

- The gated clock net at 1.487 ns is 13 ps under the limit, with no repair.
  A second clock gate driver or a split of its balance stages would give it
  room, and would move the tree's arrivals.
- The router's own extraction of the three nets was not compared with the
  measure's.
