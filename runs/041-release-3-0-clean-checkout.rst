041: release 3.0 from a clean checkout with an empty build/
===========================================================

In Runs, 039 the clean build of release 3.0 was made at ca5f665 and moved
forward to b6e78e0, whose later changes (runs/signoff.csv, signoff/pending
and the trial's digest) touch no stage. This run judges b6e78e0 itself: a
fresh clone of that commit, in a folder with the locked copy beside it and
an empty build/, ran ``make gds`` (16.6 minutes, beside release 2.0's
rebuild of Runs, 040), then ``make signoff`` (69 minutes, alone) and then
``signoff run signoff/sas_ecm.toml --release --out build/signoff-release``
(58 minutes, beside ``make handoff`` for its first 6 minutes).

The final DEF has release 3.0's digest, as in Runs, 039::

    8a25324bc47888e1de1f4b1709e1ab6fbb77a7d7a778f93f9bb19a0468142c8e  6_final.def

``make signoff``, as it printed its results::

    scan shift: 8 chains, 10,483 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 5,632 hold buffers, 34,488 of 753,389 um2 cell area, 4.58% (limit 4%), failed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 623 s
    PASS  slack        42 of 42 items passed, 639 s
    PASS  exceptions   3 of 3 items passed, 2802 s
    PASS  clocks       16 of 16 items passed, 2803 s
    PASS  drc          3 of 3 items passed, 3318 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 147.43 (at most 140) [open: ...]
    PASS  faults       5 of 5 items passed, 208 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=7.5339e+05 wire_length_um=9.0656e+06 power_mw=147.43 period_ns=12.5 setup_slack_ns=0.35426 hold_slack_ns=0.14106 ...
    SIGNOFF OPEN sas_ecm (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
    clock figures ss_100C_1v60: clk reaches 10467 registers through 10 to 24 clock cells, 16.5 on average
    clock figures ss_100C_1v60: core_clk mean insertion delay 5.174 ns (bound 5.20 ns), skew 0.653 ns (bound 0.70 ns), passed
    clock figures ss_100C_1v60: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, 0.006 ns (bound 0.20 ns), passed
    clock figures ff_n40C_1v95: core_clk at 10483 all registers, insertion 1.661 to 1.862 ns, mean 1.790 ns, skew 0.200 ns
    clock figures ff_n40C_1v95: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, 0.009 ns (bound 0.20 ns), passed
    clock tree power: 17.85 mW (limit 13 mW), failed

Every check of the sign-off but the goals passed, and every figure, the
clock figures and the power breakdown equal Runs, 039's. The target exits
with an error, since the project's own hold area and clock tree power bounds
fail.

``make handoff SIGNOFF_VERDICTS="PASS OPEN"`` wrote and read back every view
in 6 minutes, to sign-off's slacks to the picosecond::

    abstract check: passed
    model: ss_100C_1v60, clock to output 10.276 ns at most, ...
    model: ff_n40C_1v95, clock to output 3.423 ns at most, ...
    model check: passed
    timing: func hold at ss_100C_1v60, worst slack 0.330 ns, 0.330 ns at sign-off
    timing: func hold at ff_n40C_1v95, worst slack 0.141 ns, 0.141 ns at sign-off
    timing: shift hold at ff_n40C_1v95, worst slack 0.141 ns, 0.141 ns at sign-off

Each corner's model is written with that corner alone loaded, and the fast
model's clock to output (3.42 ns) is its own, not the slow corner's.

The release run::

    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 147.43 (at most 140) [open: ...]
    SIGNOFF FAIL sas_ecm (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

Release 3.0 therefore stands as in Runs, 039: not signed off, with the power
goal open.
