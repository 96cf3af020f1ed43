007: hold cells off the port wires, port buffers and the clock check
=====================================================================

Run 006 failed the electrical check on 22 slew and 8 load misses at the slow
corner, all at hold cells that drove the wire to an output pin, and on one
input with no buffer. Seven runs on the outline of record 008 (A to G below)
took them apart, and an eighth (H) was stopped at global routing. Placement
was the same in all of them, and from run D on the clock tree too.

Hold cells on output wires
--------------------------

The port buffers of the phy outputs sit beside their registers, far from the
pins. Hold repair puts its delay cell at the driver of the net that it pads,
so on an output it put a buf_1 behind the port buffer, and that buf_1 then
drove the whole wire to the pin:

.. code-block:: text

   hold26370 sky130_fd_sc_hd__buf_1 at (1822.5, 1574.9) drives phy_tx_data[86], pin at (1383.5, 1769.8)

The hold repair at global routing came after the stage's last design repair,
so nothing mended those loads. The nets of output ports are now held with
``set_dont_touch`` through the repairs after the tree and at global routing,
so that the padding goes ahead of the port buffer, where the wire is short. On
the clock tree database of run 006 that left 93 hold cells on port nets, all
from the tree stage, against 538.

The hook after global routing (``flow/grt_post.tcl``) then releases those nets
and, in this order, repairs antennas, repairs slew and load, mends hold,
repairs slew and load of the new hold cells, and mends hold once more. Each
step answers a miss of a run before it:

=====  ===================================================================
Run    What was left at sign-off, and the change that followed
=====  ===================================================================
A      an antenna repeater added after the design repair (1.515 ns); antennas
       go first
B, C   a design repair after the last hold repair took 90 ps from the AXI to
       core crossing u_axi_slave.data_q[8] to u_regfile.timeout_q[8]; the
       hook ends on hold
D      the scan enable tree, which case analysis hides from the repairs: a
       buf_8 with sixteen loads over 3.5 mm of wire had 2.1 ns; the case
       analysis of scan_en and test_mode is lifted during the design repairs
E, F   a 1.2 mm net behind an inv_8 read 1.13 ns on the global routes and
       1.6 ns at sign-off, where a slew margin of 15% did not reach it; the
       margin is now 30%
G      the margin mended a port wire that F had left at 1.511 ns, but the
       repair still left the inv_8 net unbuffered, at 1.78 ns; a wire length
       limit of 1,000 um (run H) split it but took setup to -1.17 ns on the
       global routes, and was dropped
=====  ===================================================================

Port buffers
------------

Timing-driven global placement drops the odd input buffer as one of its own
repairs; that is how ``phy_open_valid[15]`` lost its buffer. The scan stitch
also hangs its closing AND gates on scan_en and on the scan_out ports. A hook
ahead of the placement's design repair (``flow/port_buffers.tcl``) puts a
buffer back beside the pin of every port that meets logic directly: 11 inputs
and 8 outputs on this placement (phy_open_valid[15], phy_open_dest[222],
scan_in[0..7], test_mode and scan_out[0..7]). The port buffer check has passed
since run A.

Clock check
-----------

The clock check passed on the layout of run 006 as it was:

.. code-block:: text

   pass port_skew/func/ss_100C_1v60/core_clk 0.39129 ns (at most 0.5), u_passthru.first_valid$_DFF_P_/CLK at 5.75, mean 6.141; 0 of 4450 port registers over
   pass slew/func/tt_025C_1v80 117.36 ps (at most 150), u_datapath.receive[2].pair[20]$_DFF_P_/CLK; 0 of 10425 pins over

The bar is 3% of the period or 500 ps because the block holds macros. The
check leaves the SRAM clock pins out of its slew figure. Those had up to
170 ps at the typical corner behind clkbuf_2 leaves, so the post-tree hook
makes every leaf that drives an SRAM clock pin a clkbuf_8 (from run D on).

The check takes about an hour here and had not finished on the final layout
when this record was written. We read the same quantities from the sign-off
parasitics of run F, whose tree is that of run G:

=========================================  ==========  ==========
Figure                                     run 006     run F
=========================================  ==========  ==========
port registers off the mean, ss (ns)       0.391       0.434
port registers off the mean, tt (ns)       0.188       0.190
worst clock pin slew at tt, SRAMs too (ps) 169, run A  122
=========================================  ==========  ==========

The run 006 figures of the first two rows are the check's own, and the bar is
0.5 ns. The others are our reading, with the mean over every register of the
clock; that of run A is on its first tree. The slow-corner figure rose by
43 ps and stays under the bar, but the check itself has yet to show it.

Figures
-------

Sign-off slacks are in ns. Hold buffers are counted by ``make hold-area`` on
the final DEF; overflow is that of global routing after the stage's repairs.

=============================  ==========  =========  =========  ===========
Figure                         run 006     run C      run F      run G
=============================  ==========  =========  =========  ===========
setup WNS, ss                  +0.994      +1.036     +1.065     +1.082
setup WNS, ff                  +3.985      +3.967     +4.067     +4.082
hold WNS, ss                   +0.304      +0.211     +0.206     +0.207
hold WNS, ff                   +0.118      +0.062     +0.110     +0.114
slew misses, ss                22          0          3          2 (one net)
load misses, ss                8           0          0          0
ports without a buffer         1           0          0          0
hold buffers                   5,626       5,199      5,220      5,269
hold buffer area share         4.35%       3.92%      3.85%      3.88%
overflow (tracks)              4,149       3,815      2,987      3,048
router violations              0           0          0          0
=============================  ==========  =========  =========  ===========

One net is left. ``rebuffer6158`` (inv_8) drives ``u_cm.arbiter[3].group_arbiter._2494_/B1``
and the antenna repeater ``antbuf25877`` from 1.2 mm away, and its slew at
the slow corner is over the limit in both modes:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_cm.arbiter[3].group_arbiter._2494_/B1 1.781 ns (at most 1.5), antbuf25877/A 1.781 ns (at most 1.5)

It needs a buffer near its loads on the routed database, the ECO stage that
the closing notes describe, which was not built in this round. The clock
check on the final layout had not finished when this record was written.
