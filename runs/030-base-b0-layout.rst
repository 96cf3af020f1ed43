030: second base layers, spare cluster and clock trim
=====================================================

Release 2.0 is a base-layer revision: the RTL reads 10h in ``ID[31:24]``, a
25th spare cluster stands beside the register file's read mux, and the clock
trees are trimmed on extraction after routing (Plan, Spare cells and Clock
trim). The figures here come from ``make gds`` at commit dfaa471 and from
``signoff run --only slack,electrical,clocks,goals`` on that layout. The
whole sign-off of the same layout from a clean checkout is Runs, 032.

Release 1.0 on extraction
-------------------------

``make clock-figures`` with the new bounds on release 1.0's layout and its
sign-off extraction fails at both corners::

    clock figures ss_100C_1v60: core_clk port registers within 0.436 ns of the tree's mean of 5.403 ns (bound 0.35 ns), failed
    clock figures ss_100C_1v60: mean arrival at 47 AXI and 2388 core crossing registers, axi_clk less core_clk, -1.027 ns (bound 0.20 ns), failed
    clock figures ff_n40C_1v95: mean arrival at 47 AXI and 2388 core crossing registers, axi_clk less core_clk, -0.320 ns (bound 0.20 ns), failed

The AXI tree was matched on the placement estimate, which gives the AXI root
chain's last clkbuf_2 and its long wire 0.97 ns at the slow corner, where the
extraction gives 0.57 ns. The 0.436 ns is a single pass-through register on
a leaf of its own. The router's own extraction of the same layout read the
chain's long wire at 82.6 fF against sign-off's 72.0 fF and put the AXI
registers 0.17 ns later, so the trim measures with the open timer and the
kit's rules, as sign-off does. That measure read -1.027 ns on release 1.0,
as sign-off's figures do.

The spare cluster
-----------------

The spare script finds the read mux as the logic in the input cones of the
slave's 32 read data registers and places the cluster at the median of those
cells and the slave's own. The floorplan check::

    spares regfile   24 cells at (1111.4, 1325.7),   6.0 um from its unit, spread 34.0 um
    ok   spares: 600 cells in 25 clusters (8 in the channel, 8 in the north band, 8 in the south band, 1 in the register file)

.. image:: regfile-spares.png
   :width: 400
   :alt: The register file's spare cluster, boxed, beside the west SRAM column

Trim attempts
-------------

On release 2.0's placement the tree builder gave a deeper core tree (mean
5.96 ns at the slow corner, against 5.40 ns), and the tree stage's chain took
14 clkbuf_2 stages to match the AXI tree on the estimate.

1. One round, no repair. The chain got 7 stages more and 454 port registers
   on 43 leaves got a delay buffer. Two single registers were still 0.36 and
   0.39 ns ahead, and sign-off's slack failed on the moved clocks:

   ::

       fail setup/func/ss_100C_1v60: -0.091918 ns, u_reset_seq.axi_stop$_DFF_P_/Q to u_cm.arbiter[2].group_arbiter.token_key[78]$_DFF_P_/D
       fail hold/func/ff_n40C_1v95: -0.030227 ns, u_reset_seq.stop$_DFF_P_/Q to u_reset_seq.axi_stop$_DFF_P_/D

2. Rounds until nothing is left, then a repair of setup and hold on the last
   extraction. The first round added 6 chain stages and the same 454 delay
   buffers. The second round delayed the two single registers again. The
   repair padded every end near its 0.13 ns hold margin and added 3,350
   buffers for 41 ends, and the cell-list audit of the routed stage failed,
   because the stage had not set the list of barred cells and hold repair
   took clkbuf_1::

       5_route.odb.def: hold36122 sky130_fd_sc_hd__clkbuf_1 is outside the approved list

3. The repair sets the barred cells, pads only the ends that miss a 0.12 ns
   margin, and makes no pin swaps, buffer removals, cell moves or clock tree
   changes. It added 18 hold buffers and upsized 4 cells.

===========================================  ==========  ==========  ==========
Figure                                       Attempt 1   Attempt 2   Attempt 3
===========================================  ==========  ==========  ==========
Trim rounds with changes                     1           2           2
Phase, AXI less core, slow (flow's measure)  +0.107 ns   -0.044 ns   -0.044 ns
Port registers from the mean, slow           0.394 ns    0.275 ns    0.275 ns
Buffers added by the repair after the trim   none        3,350       18
Setup slack, ss_100C_1v60 (sign-off)         -0.092 ns   n/a         +0.323 ns
Hold slack, ff_n40C_1v95 (sign-off)          -0.030 ns   n/a         +0.114 ns
Cell-list audit of the routed stage          pass        fail        pass
===========================================  ==========  ==========  ==========

Attempt 1 added seven chain stages. Attempts 2 and 3 took six, because by
the measured stage delays (0.156 ns slow, 0.055 ns fast) the seventh gained
less than the 10 ps that a change must gain, a rule the first attempt did
not have.
Attempt 3 is the layout of release 2.0.

Attempt 3 on sign-off's extraction
----------------------------------

``signoff run --only slack,electrical`` passed (42 of 42 and 19 of 19), with
setup slack +0.323 ns at ss_100C_1v60 and hold slack +0.114 ns at
ff_n40C_1v95. ``make clock-figures`` on that run's extraction::

    clock figures ss_100C_1v60: core_clk port registers within 0.274 ns of the tree's mean of 5.958 ns (bound 0.35 ns), passed
    clock figures ss_100C_1v60: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, -0.043 ns (bound 0.20 ns), passed
    clock figures ff_n40C_1v95: core_clk port registers within 0.067 ns of the tree's mean of 2.047 ns (bound 0.35 ns), passed
    clock figures ff_n40C_1v95: mean arrival at 48 AXI and 2388 core crossing registers, axi_clk less core_clk, 0.029 ns (bound 0.20 ns), passed

``make hold-area``::

    hold area: 5,877 hold buffers, 36,779 of 734,230 um2 cell area, 5.01% (limit 6%), passed

The whole sign-off of this layout, from a clean checkout of dfaa471 with an
empty build (``make signoff``, 70 minutes), gave the same final DEF digest
(``70bf5446...1f20``) and the same clock figures, and failed two checks::

    FAIL  clocks       14 of 16 items passed, 2289 s
            fail slew/func/tt_025C_1v80: 272 ps (at most 150), u_cm.ingress[8].open_ingress.wait_time[13]$_DFFE_PP_/CLK; 437 of 10535 pins over
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 1848, recorded as 1800 (within 0.02)
    SIGNOFF FAIL sas_ecm (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels

The delay buffers were all clkbuf_2, and one drove the 15 early registers of
a leaf that the tree had given a clkbuf_8. Each delay buffer now takes its
leaf buffer's size. The count of endpoints under the reset exceptions rose by
48 with the new netlist, while the eight exceptions themselves are unchanged
and each still matches its paths. ``signoff run --only exceptions --record``
renewed that figure. Every other check passed, among them the goals, with
workload power 143.50 mW (limit 145.68 mW) and port skew 0.274 ns.

With the delay buffers sized by their leaves (commit e8c7569), a stronger
buffer adds less delay, and the trim took three rounds: 454 registers on 43
leaves, then 37 on 6, then 1. The port registers ended within 0.299 ns, the
worst clock pin slew at the typical corner was 117 ps on an extraction
without fill, and the repair added 1 hold buffer and upsized 4 cells. That
layout is release 2.0, judged in Runs, 032.

The route stage with the trim takes about 8 minutes, most of it in the four
measures of about 2 minutes each, and ``make gds`` about 12 minutes from an
empty build. The clocks check and the goals of that partial run were stopped
unfinished, so port skew and power are judged only in Runs, 032.
