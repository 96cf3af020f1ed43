012: layout after the ready-fall fix, and the second whole sign-off
===================================================================

The bench's destination-race run failed on the model's case of a phy
disabled four cycles after its OPEN: ``phy_conn_valid[0]`` named source 8,
which got no ACCEPT, and phy 0 stayed connected to a disabled phy. The fix
(an accept stands only if both phys are still ready when its status reaches
the pins) added four flops to the connection manager. The whole flow ran again
from synthesis with unchanged settings.

The clock tree came out twice as deep as in run 007, and hold repair grew with
it::

    [INFO CTS-0901]  Latency 8070.8 - 8405.7 ps, skew 334.9 ps
    [INFO RSZ-0032] Inserted 4862 hold buffers.

==========================  ===========  ===========
Figure                      run 007      this run
==========================  ===========  ===========
core tree latency (ns)      5.0 to 5.4   8.1 to 8.4
hold buffers                5,269        9,862
share of cell area          3.88%        9.30%
global route overflow       3,048        4,173
setup WNS, ss (ns)          +1.08        -0.056
==========================  ===========  ===========

The sign-off command ran every check on this GDS (copies in build/snap3).
Lock, design, size, structure, bench, coverage, mutants (the all-modules
draw now passes), gatesim on both netlists, equiv, rtl, crossings, grid,
placement, macros, antenna, parasitics, corners, power, IR drop and routing
passed. These failed::

    fail setup/func/ss_100C_1v60: -0.055573 ns (at least 0), phy_ready_q[14]$_SDFF_PP0_/Q
         to u_cm.arbiter[2].group_arbiter.token_key[5]$_DFF_P_/D; 1 of 21476 endpoints miss
    fail slew/func/ss_100C_1v60: 3 pins over; worst u_cm.arbiter[2].group_arbiter.token_key[5]$_DFF_P_/D 1.511 ns (at most 1.5)

Both are one net of arbiter 2 behind an antenna load; an ECO stage on the
routed database is the next step. The hold share breaks the requirement's 8%
and is open, with the tree depth as its cause: the tree builder's skew bound
of 0.35 ns gave a 5 ns tree on run 007's placement and an 8 ns one here. The
project's own checks on this layout: scan shift through all eight chains
(10,427 flops) and the four-state reset run passed; hold area failed at
9.30%.

LVS of this GDS passed (10 of 10); its DRC had not finished when this record
was written, and passed on run 009's GDS. The picture is routed.png here.
