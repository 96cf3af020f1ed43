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
- Each clock pin drives one clock buffer beside it (a clkbuf_8 on ``clk``, a
  clkbuf_2 on ``s_axi_aclk``), so the chip's tree sees one cell input at each
  pin.

The chip's tree must balance its leaves against the block's insertion delay,
from the clock pin to the registers. The figures below are release 4.0's,
measured on the layout that sign-off judged with its extraction (``make
clock-figures``, Runs, 043), from the pins without a driver, over the
registers on port paths. The SRAMs' clock pins are not counted.

==================================  ==============  ==============  ==============  ==============
Figure (ns)                         ``clk``, slow   ``clk``, fast   AXI, slow       AXI, fast
==================================  ==============  ==============  ==============  ==============
insertion delay, min to max         5.29 to 5.81    1.82 to 2.06    5.32 to 5.64    1.87 to 1.98
mean insertion delay                5.59            1.94            5.50            1.93
skew                                0.52            0.24            0.31            0.11
mean over all registers             5.59            1.94            5.51            1.94
==================================  ==============  ==============  ==============  ==============

The slow corner is ss_100C_1v60 with maximum RC, the fast one ff_n40C_1v95
with minimum RC. Over all 10,692 core registers the skew is 0.97 ns at the
slow corner, above the block's own bound of 0.70 ns (README, Status). Every
port register lies within 0.30 ns of its tree's mean over all registers at
the slow corner and within 0.13 ns at the fast corner.

The two trees are matched at the registers on paths between the clocks. The
AXI registers there are clocked 0.044 ns ahead of the core registers at the
slow corner and 0.015 ns ahead of them at the fast corner, where release 1.0
had them 1.03 and 0.32 ns ahead. The block does this itself after routing (Plan,
Clock trim), so the phase rule above stands and the chip needs no skew
between the two pins.

What the chip sees:

- The port budgets count from each tree's mean over all registers, so the
  chip's registers that meet the block's ports should be clocked that mean
  after the edge at the block's pin. The last row of the table gives it from
  the pin without a driver.
- On that last row, release 4.0's core tree reaches its registers 0.41 ns
  later at the slow corner and 0.15 ns later at the fast corner than release
  3.0's (5.17 and 1.79 ns), and the AXI tree 0.40 and 0.14 ns later (5.11
  and 1.79 ns). The chip's clock tree must be balanced again to these
  latencies.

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

At power-up both clocks must run while ``rst_n`` is low. The sequence is
then:

1. ``rst_n`` falls. The sequencer takes the fall of the two-flop
   synchronizer's output at the next ``clk`` edge, and ``phy_ready`` drops on
   every phy at the edge after it. The register slave stops at the first
   ``s_axi_aclk`` edge after the sequencer takes the fall, and the core enters
   reset at the ``clk`` edge after that.
2. ``rst_n`` rises. The core leaves reset at the sixth or seventh ``clk`` edge
   after ``rst_n`` rises, after at least two cycles in reset.
3. One edge after that, ``phy_ready`` rises on every enabled phy, and an
   access presented by then completes its handshake at that edge.
   ``PHY_ENABLE`` resets to all phys enabled (Interface, Registers), so no
   access is needed before traffic.

In test mode (``test_mode`` = 1) the synchronizer is bypassed, and ``rst_n``
drives the core reset directly.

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
Top    ``VDD``, ``VSS``                                                                                                                       met5
=====  =====================================================================================================================================  ==========

Plan, Bands and pins gives the spans and spacing. The block uses met1 to met4
for signals and met5 for its grid, so the chip routes no signal over it.

Power
-----

The block has two supply pins, ``VDD`` and ``VSS``, on met5. Each is a set of
horizontal straps 3.2 um wide that run the width of the core, from x = 10.12
to 2680.88 um. ``VDD`` has 32 straps and ``VSS`` 33, each net at a
54.4 um pitch, and the two nets alternate 27.2 um apart. Every cell's
``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1`` are joined to
them inside the block, so the chip supplies one 1.8 V rail pair.

met5 is the top metal, so the chip's grid cannot cross the block. The chip
joins each strap on met5 at its two ends, 10 um inside the block's east and
west edges, for example with its own met5 straps at the same heights and
widths. The LEF abstract gives every strap.

The requirements allow a static drop of 3% per rail (54 mV of 1.80 V) from
the chip's supply to the cells, at the typical corner, and the drops of the
chip grid and the block add. The block's share is:

==============================================  ===========  ===========
Part                                            VDD          VSS
==============================================  ===========  ===========
Inside the block, straps held at the supply     1.0 mV       1.0 mV
Along the straps, fed at both ends only         7.4 mV       7.2 mV
Left for the chip grid up to the strap ends     45.6 mV      45.8 mV
==============================================  ===========  ===========

The first row is sign-off's static analysis at the workload's power of
142.8 mW, each SRAM taken at 5 mW (Runs, 021). It feeds every strap along
its whole length. The second row is our estimate for straps fed at their ends:
79 mA a rail shared over the straps of one net, each strap 835 squares of
met5 at the kit's nominal 0.0285 ohm a square, with its current drawn evenly
along it, drops I x R / 8 at its middle. The SRAMs' power is the kit's
typical view plus the 5 mW, so every figure here is an estimate.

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
- The chains are stitched by location, and each ends in a gate beside its
  ``scan_out`` pin.

=====  ======================  ==============  =====
Chain  ``scan_in``             ``scan_out``    Flops
=====  ======================  ==============  =====
0      north                   south           1,487
1 - 6  north                   south           1,488
7      west (AXI)              west (AXI)      68
=====  ======================  ==============  =====

The lengths are those of the signed-off netlist. The 48 spare flops are in no
chain.

Spare cells
-----------

The block holds 576 unused cells for metal-only ECOs, in 24 clusters of 24:
one beside each arbiter and each tracker in the channel, and one beside each
phy's port registers in its band. Each cluster has three inv_2, two buf_2,
three nand2_2, three nor2_2, one each of and2_2, or2_2, nand3_1, nor3_1,
xor2_2, xnor2_2 and mux2_2, two a21oi_2, two o21ai_2 and two sdfxtp_1. Their
inputs are tied low to the cluster's own conb_1 (``spare_<unit>_tie``) and
their outputs are open. The gates are dont_touch. The flops are clocked by
``clk`` on the core tree and stay out of the scan chains, so a flop put to use
must be stitched into a chain by the same ECO. Plan, Spare cells gives the
places.

Revisions
---------

Five layouts of the block are released. Revision 1 (release 1.1) is a
metal-only change of release 1.0, so the chip could take it by respinning its
metal masks alone. Releases 2.0, 3.0 and 4.0 are new base layers, so the chip
takes all of their masks.

=========================  ======================  ========================  ======================  ========================  ========================
                           Release 1.0             Release 1.1               Release 2.0             Release 3.0               Release 4.0
=========================  ======================  ========================  ======================  ========================  ========================
``ID[31:24]``              00h                     01h                       10h                     20h                       30h
Masks drawn anew           all                     li1 to met3               all                     all                       all
Spare clusters             24                      24, ``spare_phy0_21``     25, with one beside     25, as release 2.0        25, as release 2.0
                                                   in use                    the register file
Clock trees                the builder's,          as release 1.0            the builder's,          the project's own         as release 3.0, with
                           matched on the                                    trimmed on              (Plan, Clock trees),      one gate driver split
                           placement estimate                                extraction              trimmed on extraction     before the trim
=========================  ======================  ========================  ======================  ========================  ========================

Releases 1.0 to 3.0 have one function, and release 4.0 mends three faults
of it: a short core reset that could be lost, the wait time above 7FFFh,
and an OPEN that a retrying blocker kept from an answer (README, Status).
Its core leaves reset one ``clk`` edge later than before (Resets).

Release 3.0's outline, pins, pin layers, supply straps, SRAM places and
obstructions are those of release 2.0, and its LEF abstract equals release
2.0's line for line but for the pins' antenna figures (Runs, 037 and 039).
Release 4.0 is laid out with release 3.0's floorplan, pin, supply and spare
settings, which no commit since release 3.0 has changed. Its abstract was
not compared with release 3.0's. What the chip sees move from 3.0 to 4.0:

==================================  ==============  ==============
Figure                              Release 3.0     Release 4.0
==================================  ==============  ==============
Setup slack, ss_100C_1v60           +0.354 ns       +0.357 ns
Hold slack, ff_n40C_1v95            +0.141 ns       +0.134 ns
Port registers from the mean, slow  0.298 ns        0.294 ns
Workload power (estimate)           147.43 mW       155.66 mW
Wire length                         9,065,601 um    9,572,570 um
==================================  ==============  ==============

Release 3.0's figures are from Runs, 039 (repeated from an empty build/ in
Runs, 041), and release 4.0's from Runs, 043. The clock latencies, which
move by 0.4 ns at the slow corner, are in Clocks. The hand-off SDCs are one
for each mode and corner (Hand-off views), and release 4.0's views replace
release 3.0's as a set.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the layout that
the whole sign-off judged and from the parasitics of that run's own
extraction. It stops when the run's report is missing, its verdict is not
one of ``SIGNOFF_VERDICTS`` (SIGNOFF PASS unless given), the DEF or GDS
differs from the one it judged, or a corner's SPEF is missing. Release 4.0's
run is SIGNOFF OPEN, with the power goal open (README, Releases), so its views were written
with ``SIGNOFF_VERDICTS="PASS OPEN"`` (Runs, 043).
The views are built and never committed.

==================================  ===========================================================
File                                Contents
==================================  ===========================================================
``sas_ecm.gds``                     merged and filled stream, the file that sign-off judged
``sas_ecm.lef``                     abstract, 2691 x 1794 um, with the signal pins on their
                                    edges and layers as in Pin placement, ``VDD`` and ``VSS``
                                    on met5, and met1 to met5 obstructed over the whole block
``sas_ecm.v``                       routed netlist without supply pins and without the fill,
                                    tap and decap cells
``sas_ecm.pg.v``                    routed netlist with ``VDD`` and ``VSS`` and every cell
``sas_ecm.ss_100C_1v60.lib``        timing model of the ``func`` mode, one file a corner
``sas_ecm.ff_n40C_1v95.lib``
``sas_ecm.ss_100C_1v60.spef``       sign-off's extraction, max RC at the slow corner and min RC
``sas_ecm.ff_n40C_1v95.spef``       at the fast one
``sas_ecm.func.ss_100C_1v60.sdc``   constraints of each mode, standing alone, one file for each
``sas_ecm.func.ff_n40C_1v95.sdc``   corner
``sas_ecm.shift.ss_100C_1v60.sdc``
``sas_ecm.shift.ff_n40C_1v95.sdc``
==================================  ===========================================================

Each corner's Liberty model, SPEF and SDC go together:

============  ================================  ==================================
Corner        Model and parasitics              Constraints
============  ================================  ==================================
slow          ``sas_ecm.ss_100C_1v60.lib``,     ``sas_ecm.func.ss_100C_1v60.sdc``,
              ``sas_ecm.ss_100C_1v60.spef``     ``sas_ecm.shift.ss_100C_1v60.sdc``
fast          ``sas_ecm.ff_n40C_1v95.lib``,     ``sas_ecm.func.ff_n40C_1v95.sdc``,
              ``sas_ecm.ff_n40C_1v95.spef``     ``sas_ecm.shift.ff_n40C_1v95.sdc``
============  ================================  ==================================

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
clock pin for each clock, and it sources no script. The mean differs between
corners, so the register nearest it does too. Each SDC is therefore written
in a session with its own corner and that corner's SPEF alone, and its
reference pins are chosen at that corner, as sign-off chooses them. An SDC
must be used only with its own corner's SPEF and libraries.

Each mode is read back at each corner from the netlist, that corner's SDC
and SPEF, and ``make handoff`` fails where a worst setup or hold slack
differs from sign-off's by more than 5 ps. The reference pins lie inside the
block, so the SDC serves for timing the block's netlist, and the models serve
at the top. We time with on-chip variation analysis, as sign-off does.

The SRAMs have typical-only timing models, so the Liberty arcs through the
rate-match buffers are estimates at both corners.
