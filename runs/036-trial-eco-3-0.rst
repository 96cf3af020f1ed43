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

    f7ecf1951e1bfef3139ac4e131437835ca6e9153c165f52a239362dcc1f70809  release 3.0 final DEF

Attempts
--------

On release 3.0's final layout the stage found no mux in the register file's
cluster, because that cluster's tie net is routed on met3 there and the
trial may not redraw met3::

    [ERROR FLW-0985] no free spare mux among spare_regfile* with its tie net on li1 mcon met1 via met2

Offered every cluster's mux (``ECO_SPARES=spare_*``), it took phy 0's, 872 um
in sum from the nets it joins, and the change added 867 um on li1 to met2::

    [INFO FLW-0986] spare spare_phy0_21, about 872 um from the nets it joins
    [INFO FLW-0991] touched nets: 725.85 um of wire before, 1593.08 um after, 867.24 um added
    [ERROR FLW-0977] the change adds 867.24 um of wire, not under 250 um

On an earlier candidate of release 3.0 (Runs, 035, attempt 6), whose cluster
tie net stayed on met2, the register file's mux stood 478 um in sum from the
same nets and the change added 441 um::

    [INFO FLW-0986] spare spare_regfile_21, about 478 um from the nets it joins
    [INFO FLW-0969] term u_axi_slave._0654_ at u_axi_slave._1377_/A is broken, and cut at its driver
    [INFO FLW-0991] touched nets: 1058.90 um of wire before, 1500.04 um after, 441.13 um added
    [ERROR FLW-0977] the change adds 441.13 um of wire, not under 250 um

On release 2.0 the change added 235 um. The cluster goes at the median of
the read mux and the AXI slave's cells (Plan, Spare cells), which put the mux
at (1111, 1330) um on release 2.0's placement and at (1276, 1526) um on
release 3.0's, away from the ID term's driver.

The goal is missed and listed in signoff/pending. The judge was not run,
since the stage writes no layout past its checks, and the trial's
equivalence and bench were not run either.

Not checked
-----------

- A cluster placed nearer the ID logic, or its tie net kept under met3, which
  would need a new placement and so a new base layout.
