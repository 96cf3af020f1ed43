006: detailed route and antennas on clock nets
==============================================

Detailed routing from the global routes of run 004 converged in 38 s to no
violations. The cell-list audit of the routed netlist then failed: antenna
repair had put diodes and load gates on clock nets, and one load gate on a
barred clkinv_1.

.. code-block:: text

   5_route.odb.def: ANTENNA_1959 sky130_fd_sc_hd__diode_2 is on clock net clknet_3_0__f_...
   5_route.odb.def: antload1482 sky130_fd_sc_hd__buf_1 is on clock net clknet_12_111__f_clk
   5_route.odb.def: antload113 sky130_fd_sc_hd__clkinv_1 is outside the approved list

After the router's own antenna rounds, the post-route hook now swaps barred
load gates for inv_1 of the same footprint and reroutes their nets, removes
every diode and load gate from clock nets and mends those nets with metal
bridges (``repair_antennas -jumper_only``), then routes again. The one net
that bridges could not mend was the core clock's own wire from the north pin
to the root of the tree, on met4; the clock script now puts a clkbuf_8 beside
the clk pin, and the AXI delay chain beside the s_axi_aclk pin.

=====================================  =========  =========
Figure                                 first      final
=====================================  =========  =========
router violations                      0          0
antenna violations                     0          0
cells on clock nets outside the list   38         0
cells outside the list                 0          1 -> 0
hold buffers                           5,695      5,626
hold buffer area                       4.40%      4.39%
=====================================  =========  =========

The final stage and the stream ran on this database. Sign-off's slack and
electrical checks read its GDS and DEF (``--only slack,electrical``):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   figures: period_ns=12.5 setup_slack_ns=0.99387 hold_slack_ns=0.11759
   FAIL  electrical   10 of 19 items passed
     fail slew/func/ss_100C_1v60: 22 pins over; worst phy_tx_data[86] 2.719 ns (at most 1.5)
     fail capacitance/func/ss_100C_1v60: 8 pins over; worst hold26370/X 147.7 fF (at most 81.49)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: phy_open_valid[15]

Every slew and capacitance miss is a hold cell that drives the long wire to
an output pin. Hold repair at global route comes after that stage's design
repair, so nothing repairs its loads; a design repair after it is the next
step. The input buffer of ``phy_open_valid[15]`` went in one of the repairs.
Metal fill was not used, and the floorplan check fails its utilization rule
at 46.0% on this placement.
