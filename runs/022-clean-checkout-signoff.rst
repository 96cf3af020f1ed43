022: sign-off from a clean checkout, and release 1.0
====================================================

Commit 8f62d5e was cloned into an empty folder beside the locked files, with
an empty build/, and ``make signoff`` rebuilt every stage from synthesis to
the GDS before judging it. It took 50 min 26 s::

    scan shift: 8 chains, 10,483 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 6,438 hold buffers, 40,554 of 739,011 um2 cell area, 5.49% (limit 8%), passed
    6_final.def: 464660 instances, 2545 on clock nets, 0 offenders
    PASS  clocks       16 of 16 items passed, 2142 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The audit read all seven stage netlists (synthesis, floorplan, placement, clock
tree, global route, detailed route, final), each with 0 offenders. No check
failed, so no ECO stage was needed. The layout is the one of run 021, built
again: every figure equals run 021's, and the record check passed on the
runs/signoff.csv that run 021 wrote.

=============================  ===========================================
Figure                         Run 022
=============================  ===========================================
Setup slack, ss_100C_1v60      +0.253 ns
Hold slack, ff_n40C_1v95       +0.131 ns
Shift mode setup slack         +9.999 ns
Clock skew, all registers      0.77 ns (sign-off's figure)
Port registers from the mean   0.44 ns at most (limit 0.5 ns)
Clock slew                     117 ps at the typical corner
Power, workload                142.8 mW (clock 14.7 mW, SRAMs 64.6 mW)
Static IR drop                 1.0 mV, 0.06%, on VDD and on VSS
DRC, LVS, router, antennas     0 violations, clean
Coverage, mutants              100% lines and branches, 30/30 and 20/20
Cell area, hold buffers        739,011 um2, 5.49%
Global route overflow          3,864 tracks (detailed routing clean)
=============================  ===========================================

Power and drop take each SRAM at 5 mW with its typical-only view, and every
SRAM path is timed on that view, so these are estimates. ``make
clock-figures`` gave the insertion delays of Integration notes, Clocks, equal
to run 021's.

The port registers lie 0.44 ns from the mean arrival, 56 ps inside sign-off's
limit, and this figure is the closest margin of the run.

Hand-off views
--------------

``make handoff`` then built the views from this run in 4 min 9 s, and read
each back::

    abstract: 2691.0 x 1794.0 um, 4596 pins, obstructions on li1, met1, met2, met3, met4, met5, nwell, pwell
    netlist: 464660 instances, 4596 ports, linked against the abstract's pins
    model: ss_100C_1v60, clock to output 10.747 ns at most, ...
    model: ff_n40C_1v95, clock to output 3.577 ns at most, ...
    timing: func setup at ss_100C_1v60, worst slack 0.254 ns, 0.253 ns at sign-off
    timing: func hold at ff_n40C_1v95, worst slack 0.131 ns, 0.131 ns at sign-off
    timing: shift setup at ss_100C_1v60, worst slack 9.999 ns, 9.999 ns at sign-off

Release
-------

The release run, ``signoff run signoff/sas_ecm.toml --release``, then ran on
the same clean checkout and build with its own output folder, in 38 min 12 s,
and nothing was open::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report holds ``"release": true``. Commit 8f62d5e is tagged v1.0.

The bench figures of both runs come from the twelve listed runs. Other seeds of
the random test, tried after the release, are in Plan, Verification.
