002: first placement on the designed floorplan
==============================================

The netlist of run 001 was placed on the 2655 x 1770 um die (3:2), with the
eight SRAMs in three west rows and an east column, phys 0 to 7 on the north
edge and 8 to 15 on the south, after the scan flop swap and the stitch of
eight chains.

At the end of global placement, before any repair, the worst path ran from a
rate-match buffer's queue row through an unbuffered 0.12 pF net with a 4 ns
slew::

    u_datapath.group_slice[1].buffer._1621_/Y (sky130_fd_sc_hd__o22ai_1)  3.692  8.602 ^
    ...
    -2.611   slack (VIOLATED)

That is a drive problem, not a logic depth problem. After the resizer's design
repair and detailed placement the same design meets the period with ideal
clocks and placement parasitics:

==========================  ========  ========
Figure                      Before    After
==========================  ========  ========
WNS, core_clk (ns)          -2.61     +0.96
TNS (ns)                    -59.95    0.00
Worst endpoint              buffer    arbiter 1 ``decision_loses``
==========================  ========  ========

- Utilization at the floorplan was 46.0% (cells, taps and macros over the
  core), within a point of the 45% target.
- The floorplan check passed: layers, macros, keep-outs, pins, and 8 chains of
  10,423 scan flops (seven of 1,479 or 1,480 flops on ``clk``, one of 68 on
  ``s_axi_aclk``).
- The early sign-off run on the placed DEF passed sdc, constrained,
  exceptions and the tap rule in both modes.

Not checked here: propagated clocks, hold, and routing. A trial global route
of this placement overflowed 2,091 tracks at 50% average use, most at the
north-west corner of the east SRAM column; the routing stage takes that up.

The picture is placed.png in this folder.
