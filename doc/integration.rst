Integration notes
=================

sas_ecm is delivered as one hard block. Its phys sit on the north and south
edges, the register interface on the west edge, and the neighbor's
pass-through bus crosses it from the east edge to the west. The chip supplies
two related clocks, two resets, power on met5 and the scan controls. Port
behavior is given in Interface, and the block's design in Plan.

Clocks
------

- ``clk`` (80 MHz) and ``s_axi_aclk`` (40 MHz) must come from one source. Each
  ``s_axi_aclk`` rising edge must arrive at its pin together with a ``clk``
  rising edge at its own pin.
- Paths between the two clocks are timed inside the block as single-cycle paths
  of ``clk``, with both pins' edges taken as coincident. The block balances its
  own two trees (Plan, Clocking). Any arrival difference that the chip's clock
  tree leaves between the two pins must be given to us as clock latency, so that
  the block's constraints include it.

Resets
------

- ``rst_n`` may be asserted asynchronously, for as little as 1 ns, and released
  at any time. It is synchronized inside, so the chip needs no synchronizer for
  it.
- ``s_axi_aresetn`` is synchronous to ``s_axi_aclk`` and is timed like the other
  ``s_axi_*`` inputs.
- Either reset may be applied alone, and no order between them is required.
  Interface, Resets gives what each does alone.
- During a core reset ``phy_ready`` is low, and the link layers must hold their
  OPENs and streams until it rises.
- Neither reset stops the pass-through bus.

Lost partners
-------------

When software disables one phy of a connection, its partner stays in the
connection and gets one ``phy_break`` pulse. The partner's link layer must then
break the connection on its link (BREAK) and pulse ``phy_close``, because the
partner is not idle, and takes no new connection, until it does. A link layer
that ignores ``phy_break`` leaves its phy busy until its own timers close the
connection.

Credits
-------

The block forwards credits and holds no stream buffer on a direct connection,
so the receiving link layer's credits must cover the whole loop. For a
connection from phy *s* to phy *d*:

- A transmit credit from *d*'s link layer leaves the block as a receive credit
  to *s* 2 cycles later.
- *s*'s link layer sends a pair *L*\ :sub:`s` cycles after the credit, both
  counted at the block's pins.
- The pair reaches *d*'s pins 2 cycles after it enters the block.
- *d*'s link layer grants the credit again *L*\ :sub:`d` cycles after the pair
  arrives.

The round trip is therefore *R* = 4 + *L*\ :sub:`s` + *L*\ :sub:`d` cycles of
``clk``. A link carries *r* pairs a cycle, which is 0.94 at 6 Gb/s (150 M dwords
a second against 160 M), 0.47 at 3 Gb/s and 0.23 at 1.5 Gb/s. For full rate
the link layer must grant at least

    *C* = ⌈ *r* × (4 + *L*\ :sub:`s` + *L*\ :sub:`d`) ⌉

credits. With two link layers of one design (*L*\ :sub:`s` = *L*\ :sub:`d` =
*L*), *C* = 4 + 2\ *L* covers every rate.

A connection through a rate-match buffer has two loops of its own (Plan, Rate
matching).

- The faster phy takes its receive credits from the buffer, which keeps at
  most 7 outstanding while a data run is open. For the slower phy to get its
  full rate, the faster phy's link layer must send a pair within 3 cycles of
  each receive credit (*L*\ :sub:`s` ≤ 3). At *L*\ :sub:`s` = 4 a 3 Gb/s
  slower phy gets 0.875 data dwords a cycle instead of 0.94.
- A transmit credit from the slower phy gives a pair at its pins 5 cycles
  later when the buffer holds the dwords, so its loop is 5 + *L*\ :sub:`d`
  cycles. At half the rate or less that needs fewer credits than the direct
  path, so credits sized as above also cover it.
- The buffer keeps at most 63 unused transmit credits of the slower phy and
  drops any beyond. The slower phy's link layer must not have more than 63
  credits outstanding toward it.

Pin placement
-------------

=====  =====================================================================================================================================  ==========
Edge   Ports                                                                                                                                  Layers
=====  =====================================================================================================================================  ==========
North  ``phy_*`` of phys 0 to 7 in phy order west to east, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` at the middle, ``scan_in[6:0]``  met2, met4
South  ``phy_*`` of phys 8 to 15 in phy order west to east, ``scan_out[6:0]``                                                                 met2, met4
West   ``s_axi_*``, ``scan_in[7]``, ``scan_out[7]``, north end                                                                                met3
West   ``pt_out_*``, south end                                                                                                                met3
East   ``pt_in_*``, south end                                                                                                                 met3
Top    ``VPWR``, ``VGND``                                                                                                                     met5
=====  =====================================================================================================================================  ==========

Plan, Bands and pins gives the spans and spacing. The block uses met1 to met4
for signals and met5 for its grid, so the chip routes no signal over it.

Power
-----

- The block has VPWR and VGND pins on met5. The SRAMs' vccd1 and vssd1 are
  joined to VPWR and VGND inside the block, so the chip supplies one 1.8 V
  rail pair.
- The block's IR budget is 3% per rail from its met5 pins inward, taken at the
  typical corner (Plan, Power). The chip grid's drop to those pins adds to it,
  so the chip's own limit must leave the block its 3%.
- The block's IR analysis takes each SRAM at 5 mW.

Timing at the ports
-------------------

The block is closed against these external delays, with 0.4 ns setup and 50 ps
hold uncertainty. Every ``phy_*`` and ``pt_*`` port has its register at the
pins.

===========  ==============  ==============  ==============  =====================
Ports        Clock           Input delay     Output delay    Left inside (in, out)
===========  ==============  ==============  ==============  =====================
``phy_*``    ``clk``         0.1 to 4.4 ns   0.0 to 5.0 ns   7.7 ns, 7.1 ns
``pt_*``     ``clk``         0.1 to 6.8 ns   0.0 to 6.8 ns   5.3 ns, 5.3 ns
``s_axi_*``  ``s_axi_aclk``  0.1 to 10.0 ns  0.0 to 10.0 ns  14.6 ns, 14.6 ns
===========  ==============  ==============  ==============  =====================

The pass-through bus has a fixed latency of two ``clk`` cycles. Its first stage
sits at the east pins and its second at the west pins, so the 6.8 ns at each
end is what the chip has for the wires to and from the neighbor.

Scan
----

- Eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Each chain holds
  flops of one clock domain (seven on ``clk``, one on ``s_axi_aclk``), so no
  lockup latch is needed between them.
- Shift is ``scan_en`` = 1 and ``test_mode`` = 1 with both clocks at 20 MHz.
  Capture is ``scan_en`` = 0 and ``test_mode`` = 1. Functional mode has both
  low.
- ``test_mode`` bypasses the reset synchronizer, so ``rst_n`` drives the core
  reset directly in test.
- The SRAMs are outside the chains, and the block has no memory self-test.
- Chain lengths come from the first scan insertion and are given with the
  netlist.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the layout that
the whole sign-off judged and from the parasitics of that run's own
extraction. It stops when the run's report is missing, its verdict is not
SIGNOFF PASS, the DEF or GDS differs from the one it judged, or a corner's SPEF
is missing. The views are built and never committed.

================================  ===========================================================
File                              Contents
================================  ===========================================================
``sas_ecm.gds``                   merged and filled stream, the file that sign-off judged
``sas_ecm.lef``                   abstract, 2691 x 1794 um, with the signal pins on their
                                  edges and layers as in Pin placement, ``VDD`` and ``VSS``
                                  on met5, and met1 to met5 obstructed over the whole block
``sas_ecm.v``                     routed netlist without supply pins and without the fill,
                                  tap and decap cells
``sas_ecm.pg.v``                  routed netlist with ``VDD`` and ``VSS`` and every cell
``sas_ecm.ss_100C_1v60.lib``      timing model of the ``func`` mode, one file a corner
``sas_ecm.ff_n40C_1v95.lib``
``sas_ecm.ss_100C_1v60.spef``     sign-off's extraction, max RC at the slow corner and min RC
``sas_ecm.ff_n40C_1v95.spef``     at the fast one
``sas_ecm.func.sdc``              constraints of each mode, standing alone
``sas_ecm.shift.sdc``
================================  ===========================================================

The supply pins of the layout are named ``VDD`` and ``VSS``, and every cell's
``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1`` are joined to them.

Each timing model is written in a session with its own corner alone, so that
no delay of the other corner can reach it. The models come from the ``func``
constraints without their ``set_driving_cell`` lines. No arc then holds the
delay of a driver in front of the clock port, and the chip's own drivers and
loads are timed at the pins.

The project's constraints set the port budgets against the mean clock arrival
at the registers, measured on the built tree. The hand-off SDC holds those
budgets as plain numbers, each against a ``-reference_pin`` on one register
clock pin for each clock, and it sources no script. That pin is chosen at
both corners at once, where sign-off chooses it at each corner apart. Timed
with the hand-off SDC and SPEF, the netlist gives sign-off's worst setup and
hold slacks in both modes within 1 ps (Runs, 020). The reference pins lie
inside the block, so the SDC serves for timing the block's netlist, and the
models serve at the top. We time with on-chip variation analysis, as sign-off
does.

The SRAMs have typical-only timing models, so the Liberty arcs through the
rate-match buffers are estimates at both corners.
