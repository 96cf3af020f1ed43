008: outline at 45% and the floorplan check
===========================================

The outline of run 004 had been sized from an early count, and the floorplan
check measured 46.0% on the placed cells, which repair had grown. We sized the
die again from the netlist as it stands at the floorplan:

=================================================  ==============
Part                                               Area (um2)
=================================================  ==============
cells from synthesis                               483,975
scan swap, 10,423 dfxtp to sdfxtp                  65,206
tie cells from the fanout repair                   252
taps, 42,387                                       53,035
SRAMs, 8                                           1,525,700
sum                                                2,128,169
core, 5,806 sites by 651 rows                      4,729,168
=================================================  ==============

That is 45.00% on a die of 2691 by 1794 um (was 2655 by 1770), with the core
about 10 um in from each edge. The derivation stands in the comment of
``flow/floorplan.mk``.

The floorplan check now reads utilization from the floorplan's own DEF
(``2_floorplan.odb.def``, which the floorplan stage writes), so that placement
and repair no longer move it. Its test has a second case, a floorplan of the
SRAMs alone, which must fail at 33.17%.

.. code-block:: text

   ok   utilization: 45.00% at the floorplan (95858 cells, taps and macros, 2128169 of 4729168 um2) on a 3:2 die of 2691.00 by 1794.00 um
   FAIL utilization: 33.17% at the floorplan, not 45% (8 cells, taps and macros, 1525700 of 4600330 um2)

The macro rows, bands and pins of the floorplan hook held on the larger core:

=========================  ===========  ===========
Figure                     run 006      this run
=========================  ===========  ===========
north and south bands      210, 214 um  221, 227 um
channel                    1,155 um     1,191 um
SRAMs on a horizontal cut  3 at most    3 at most
=========================  ===========  ===========

The scan stitch now ends each chain through an and2_1 with scan_en. The check
traces a chain through that gate when its other input comes from scan_en, and
all eight chains reach their scan_out (10,423 flops). The gates legalized in
detailed placement and routed with the rest; the whole floorplan check passes
on the placed design.
