031: trial ECO on release 2.0
=============================

The trial makes ``ID[31:24]`` read 11h on release 2.0's final layout by the
ECO stage, from the register file's new spare cluster (Plan, Trial on release
2.0). It is not released. Its goal is a change on li1 to met2 alone with under
250 um of added wire, against revision 1's 747 um on seven masks (Runs, 026).

The base
--------

The stage starts from release 2.0's final DEF, whose digest the clean
checkout of Runs, 032 gave again::

    70bf54460a543a0743a239f3227b4ad64fe91b5533d6a91979e1d77851111f20  6_final.def

``make eco-digest-test ECO=trial`` moves the first mux of the cluster by one
site in a copy, and the stage stops before it reads the layout.

Attempts
--------

The stage as revision 1 left it stopped at once, because the nets it must
touch run on met3 and met4 near the cluster and a reroute would redraw those
masks::

    [ERROR FLW-0975] ID select u_axi_slave._0032_ is wired on li1 mcon met1 met2 met3 met4 via via2 via3, not on li1 mcon met1 via met2 alone

The stage now keeps the wiring of a net that only gains a pin (``ECO_BRANCH``)
and routes a branch from the new pin to the nearest shape of that wiring on
met1 or met2. The router's own antenna cure is off in that session, because it
added a diode and a load gate, which are base-layer changes.

==========================================================  ==========
Try                                                         Wire added
==========================================================  ==========
branches, and the term broken at bit 24's OR, 272 um away   659 um
branches, and the term cut at its driver beside the cluster 235 um
revision 1 on release 1.0, for comparison (seven masks)     747 um
==========================================================  ==========

The change
----------

::

    [INFO FLW-0969] term u_axi_slave._0509_ at u_axi_slave._1290_/A is broken, and cut at its driver
    [INFO FLW-0990] net spare_regfile_low: 121.66 um on li1 mcon met1 met2 via
    [INFO FLW-0990] net u_axi_slave._0509_: 77.88 um on li1 mcon met1 met2 via
    [INFO FLW-0998] net net5732: 985.75 um kept, branch of 34.90 um on li1 mcon met1 met2 via from A1 to its met2 at (1129.07, 1352.11)
    [INFO FLW-0998] net u_axi_slave._0032_: 545.75 um kept, branch of 79.07 um on li1 mcon met1 met2 via from S to its met2 at (1110.67, 1399.46)
    [INFO FLW-0998] net eco_trial_id_revision: 198.76 um kept, branch of 71.15 um on li1 mcon met1 met2 via from X to its met1 at (1054.09, 1346.91)
    [INFO FLW-0991] touched nets: 1879.53 um of wire before, 2114.92 um after, 235.40 um added

.. image:: trial-eco.png
   :width: 450
   :alt: The trial's new wires between the register file's spare cluster and the read mux

The mux is ``spare_regfile_21``. No cell is added, moved or resized, no fill
shape lay in the new wires' way, and the antenna check finds 0 violations.
``make eco-equivalence ECO=trial`` proves the ECO netlist equal to the
patched RTL (``Verdict: EQUIVALENT``).

Judged
------

A first narrow run (``--only frozen,equiv,structure,goals,routing,antenna,
electrical,slack``) passed every check but ``goals``, which stopped on three
figures that only the bench and size checks measure::

    PASS  frozen       13 of 13 items passed, 274 s
    PASS  electrical   19 of 19 items passed, 383 s
    PASS  slack        42 of 42 items passed, 384 s
    PASS  routing      6 of 6 items passed, 680 s
    ERROR goals        4 of 7 items passed, 0 s

The judge's list (``make eco-judge ECO=trial``) therefore also runs the
design, bench and size checks. It was run on the final layout of release 2.0
as ``signoff run signoff/sas_ecm_trial.toml -j 4 --only frozen,equiv,
structure,design,bench,size,goals,layout,decks,timing``, beside the release
run's last checks::

    PASS  structure    7 of 7 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  bench        16 of 16 items passed, 386 s
    PASS  electrical   19 of 19 items passed, 705 s
    PASS  slack        42 of 42 items passed, 712 s
    PASS  frozen       13 of 13 items passed, 776 s
    PASS  clocks       16 of 16 items passed, 2448 s
    PASS  drc          3 of 3 items passed, 2513 s
    PASS  routing      6 of 6 items passed, 2664 s
    PASS  lvs          10 of 10 items passed, 3171 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PARTIAL sas_ecm_trial (not signed off): 24 passed; not run: lock, coverage, mutants, gatesim, rtl, crossings, rebuilt, levels, faults, record

Every check of the list passed: design, size, structure, equiv, placement,
antenna, grid, bench (with ``LAYOUT_REVISION`` 11h), macros, parasitics,
electrical, slack, corners, frozen (via2 to met5 unchanged, no cell added,
removed, moved or resized), exceptions, clocks, constrained, sdc, drc,
power, routing, ir, lvs and goals. Setup slack is +0.323 ns and hold slack
+0.112 ns, release 2.0's. The trial is not released, so no whole run was
made of it.
