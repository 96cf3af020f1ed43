018: spare cells and chain ends
===============================

The layout had no spare cells, so a fix after release could not be made in
metal alone. The scan stitch also put every chain's closing AND gate on the
south or north core edge at its pin's x. That is right for the seven core
chains, whose ``scan_out`` pins are on the south edge, but the AXI chain ends
on the west edge, and its gate sat at the top of the core, 235 um from its
pin.

The stitch now places each closing gate at the point of the core nearest its
pin. After global placement and the stitch, 24 clusters of 24 spare cells,
each with its own tie cell, are placed at sites found by query (Plan, Spare
cells). The floorplan check measures every chain end and counts the spares by
kind, tie, open outputs and place. It failed on the layout before the change::

    FAIL ends: scan_out_gate_7 is 235.3 um from scan_out[7], over 50 um
    FAIL spares: 24 of 24 clusters missing: arbiter0 tracker0 ... phy15
    FAIL spares: 0 spare cells, not 576

and on the new case with one misplaced cluster of two cells, as
``make floorplan-check-test`` expects. On the new layout it passes::

    ok   ends: every chain's closing gate within 28.1 um of its scan_out pin (limit 50 um)
    ok   spares: 576 cells in 24 clusters (8 in the channel, 8 in the north band, 8 in the south band): ...

The first layout with spares failed sign-off's electrical check on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: phy_open_valid[8]

The repair after the clock tree had removed the only cell on that input, an
inv_2 (``rebuffer15654``). The layout of the commit before these changes
(82cc407), rebuilt here, lost the same cell, and there the antenna repair at global routing happened to put a
buffer on the port again (``antbuf27755``). A hook after detailed placement
now makes every buffer and inverter that an input port drives dont_touch,
3,051 cells, and the port keeps its cell::

    [INFO FLW-0981] 3051 buffers and inverters on input ports made dont_touch, 0 input ports meet logic directly

Spares by kind and place. The floorplan check counts every cluster's mix on
the placed and the final layout, and all 600 cells, ties included, reach the
final DEF.

=========  =======  ===========  ===========  =====
Cell       Channel  North band   South band   Total
=========  =======  ===========  ===========  =====
inv_2      24       24           24           72
buf_2      16       16           16           48
nand2_2    24       24           24           72
nor2_2     24       24           24           72
and2_2     8        8            8            24
or2_2      8        8            8            24
nand3_1    8        8            8            24
nor3_1     8        8            8            24
a21oi_2    16       16           16           48
o21ai_2    16       16           16           48
xor2_2     8        8            8            24
xnor2_2    8        8            8            24
mux2_2     8        8            8            24
sdfxtp_1   16       16           16           48
conb_1     8        8            8            24
=========  =======  ===========  ===========  =====

On the placed layout every cluster lies within 12 um of its unit's median,
and every cell within 39 um of its cluster's centre. On the final layout the
largest distance to a unit's median is 49 um (phy 3), because the repairs
change which port registers the trace through buffers reaches. The channel clusters sit beside the four arbiters and the four
trackers, and the band clusters beside the port registers of phys 0 to 7
(north) and 8 to 15 (south).

Chain ends, from the gate's centre to the pin's centre along both axes, on the
placed layouts:

=====  ==========  ===========  ===========
Chain  Pin edge    Before (um)  After (um)
=====  ==========  ===========  ===========
0      south       23.9         16.6
1      south       25.3         19.8
2      south       19.3         19.3
3      south       26.2         26.7
4      south       19.8         21.7
5      south       26.3         28.1
6      south       26.3         27.2
7      west        235.3        23.1
=====  ==========  ===========  ===========

The south gates stay about 20 um away because the core starts 10.9 um above
the pins and the port buffer takes the nearest site. The distances are the
same on the final layout.

Layout figures. "Before" is that rebuilt layout, which gives run 015's
sign-off figures exactly. Each layout ran with 8 threads on 4 cores.

============================  ==========  ===================  ======================
Figure                        Before      Spares and ends      With kept port cells
============================  ==========  ===================  ======================
Setup at ss_100C_1v60 (ns)    +0.296      +0.254               +0.182
Hold at ff_n40C_1v95 (ns)     +0.121      +0.110               +0.132
Electrical                    pass        fail, 1 port         pass
Structure                     pass        pass                 pass
Hold buffers                  6,183       5,462                6,439
Hold buffer area              4.41%       3.86%                5.49%
Cell area (um2)               735,185     734,471              739,121
Global route overflow         2,292       5,089                4,424
Detailed route violations     0           0                    0
============================  ==========  ===================  ======================

The worst setup path now starts at ``phy_open_valid[9]``, whose kept buffer
the repairs can no longer resize or remove, and a slew buffer was put ahead of
it. Where the extra hold buffers went was not traced.

Sign-off's slack, electrical and structure checks passed on the final GDS
(build/so-spares)::

    PASS  structure    7 of 7 items passed, 47 s
    PASS  electrical   19 of 19 items passed, 336 s
    PASS  slack        42 of 42 items passed, 336 s
    figures: period_ns=12.5 setup_slack_ns=0.18243 hold_slack_ns=0.1323

Its early run on the placed DEF (build/so-early) passed sdc, constrained,
exceptions and the tap rule, so the spare flops add no unclocked register or
unconstrained endpoint. The project's own checks on the same layout:

- audit: 0 offenders in the synthesized, placed and final netlists
- scan shift: ``scan shift: 8 chains, 10,483 flops, passed``, with
  ``left out: 48 spare flops, whose outputs are open``
- reset sim: passed on the RTL and the final netlist
- hold area: 5.49%, passed
- equivalence of the placed netlist, spares included, to the RTL:
  ``Verdict: EQUIVALENT (exit 0)``

A netlist with one spare flop whose output drives an inverter gave
``FAIL flop spare_phy0_23 is on no scan chain`` in the chain trace, so the
exemption holds only while a spare is unused.

Not checked: the whole sign-off run, so gatesim, equiv, rtl, clocks, drc,
lvs, power and record on this layout. The cell area is 0.5% above
runs/signoff.csv, within the record check's 2%. No ECO was tried on the
spares. The global-route overflow doubled, which detailed routing absorbed
here, and where it grew was not traced. The floorplan check is meant for the
placed layout. On the final DEF its spares and chain-end rules pass, and its
scan-enable fanout rule fails on the nets that the later repairs rebuffered.
