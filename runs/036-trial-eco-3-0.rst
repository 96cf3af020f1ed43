036: trial ECO on release 3.0
=============================

The trial moves to release 3.0's final layout and makes ``ID[31:24]`` read
21h from the register file's spare cluster, with release 2.0's goal: li1 to
met2 alone and under 250 um of added wire (Runs, 031). The stage stops at
that goal.

The base
--------

``make eco-base-digest ECO=trial`` wrote the digest of release 3.0's final
DEF, which the clean checkout of Runs, 037 gave again::

    44a84ef8ad4cdc6db40a263e2dc3a8b5e0966a16dc66034d0945e5e6011a69a8  release 3.0 final DEF

Attempts
--------

``make eco-layout ECO=trial`` chose the cluster's mux, found the ID term and
cut it at its driver as on release 2.0, and routed every new branch on li1 to
met2::

    [INFO FLW-0986] spare spare_regfile_21, about 478 um from the nets it joins
    [INFO FLW-0969] term u_axi_slave._0654_ at u_axi_slave._1377_/A is broken, and cut at its driver
    [INFO FLW-0998] net eco_trial_id_revision: 104.19 um kept, branch of 186.74 um on li1 mcon met1 met2 via from X to its met2 at (1130.91, 1515.09)
    [INFO FLW-0991] touched nets: 1058.90 um of wire before, 1500.04 um after, 441.13 um added
    [ERROR FLW-0977] the change adds 441.13 um of wire, not under 250 um

On release 2.0 the change added 235 um. The cluster goes at the median of
the read mux and the AXI slave's cells (Plan, Spare cells), which put the mux
at (1111, 1330) um on release 2.0's placement and at (1276, 1526) um on
release 3.0's. The kept wiring of the ID's net ends near (1131, 1515) um, so
the mux's output alone needs a 187 um branch to it.

A second try offered every cluster's mux (``ECO_SPARES=spare_*``). The
register file's mux was still the nearest, with the same 441 um.

The goal is missed and listed in signoff/pending. The judge was not run,
since the stage writes no layout past its wire check, and the equivalence and
bench of the trial were not run either.

Not checked
-----------

- A cluster placed nearer the ID logic, which would need a new placement and
  so a new base layout.
