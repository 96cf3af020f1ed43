021: the layout for the clean-checkout sign-off
===============================================

This is the layout of the spare cells and chain ends (run 018) with two
more changes: antenna cells leave the clock nets at global routing, and every
stage's netlist is audited.

Audit of every stage
--------------------

``make audit`` now reads seven netlists. On the first layout with the global
route stage's DEF, that stage failed the audit::

    5_1_grt.odb.def: antload1347 sky130_fd_sc_hd__buf_1 is on clock net clknet_1_0_0_u_datapath_group_slice_1__buffer_queue__0014_
    5_1_grt.odb.def: 123370 instances, 2281 on clock nets, 5 offenders

The antenna repair after global routing had put five load gates on clock
nets, and they were only taken off after detailed routing. The hook after
global routing now takes them off where it makes those nets' small clock
buffers clkbuf_8, and every stage passes::

    2_floorplan.odb.def: 98100 instances, 220 on clock nets, 0 offenders
    5_1_grt.odb.def: 124534 instances, 2545 on clock nets, 0 offenders
    6_final.def: 464660 instances, 2545 on clock nets, 0 offenders

Run 015's RTL and settings with this change alone gave setup +0.373 ns and hold
+0.121 ns, and a whole sign-off of that layout passed every check but the
record, whose excepted endpoints had moved from 1,804 to 1,794.

Figures
-------

The sign-off command ran size, placement, slack, electrical, power, ir,
routing, constrained, exceptions and sdc on this layout with ``--record``, and
``make clock-figures`` read its extraction::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=55633 cell_area_um2=7.3901e+05 wire_length_um=8.8222e+06
      power_mw=142.82 setup_slack_ns=0.25284 hold_slack_ns=0.13084
    VDD  Worstcase IR drop: 9.99e-04 V   Percentage drop  : 0.06 %
    VSS  Worstcase IR drop: 1.00e-03 V   Percentage drop  : 0.06 %
    clock figures ss_100C_1v60: core_clk at 4466 port registers, insertion 4.967 to 5.689 ns, mean 5.434 ns, skew 0.722 ns
    clock figures ss_100C_1v60: axi_clk at 67 port registers, insertion 4.334 to 4.401 ns, mean 4.386 ns, skew 0.067 ns
    clock figures ff_n40C_1v95: core_clk at 4466 port registers, insertion 1.737 to 1.958 ns, mean 1.869 ns, skew 0.221 ns
    clock figures ff_n40C_1v95: axi_clk at 67 port registers, insertion 1.536 to 1.565 ns, mean 1.556 ns, skew 0.029 ns

=========================  ==========  ==========
Figure                     Run 015     Run 021
=========================  ==========  ==========
Setup slack (ns)           +0.296      +0.253
Hold slack (ns)            +0.121      +0.131
Cell area (um2)            735,185     739,011
Power (mW)                 142.4       142.8
IR drop, VDD and VSS (mV)  n/a         1.0, 1.0
=========================  ==========  ==========

runs/signoff.csv holds these figures. The power and the drop take each SRAM
at 5 mW with its typical-only view, so they are estimates.

The AXI port registers are clocked 1.05 ns before the core port registers at
the slow corner. The chain at the AXI root is sized on the placement
estimate, where the two means were 0.05 ns apart (Plan, Clock trees).

Not run here: the whole sign-off of this layout, which is the clean-checkout
run that follows.
