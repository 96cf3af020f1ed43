004: global route congestion at the east SRAM column
====================================================

With the port budgets mended, global routing still overflowed 1,593 tracks
at the stock layer adjustment of 0.2. The congestion map put most of it in
the north band just west of the east SRAM column, where the band over the
column was only 210 um high, and along the 10 um strip between the column
and the east die edge, which the router used as a detour:

.. code-block:: text

   [INFO GRT-9011] Tightest area (2622.0, 1186.8) (2655.0, 1214.4) um: 134% of
     what detailed routing can fill; 4.4% of the die is above 100%.

The wires of phys 5 to 7 run from their pins over the column into the
channel and turn south at the column's north-west corner. We centred the
east column on the core's height, with the row pitch between its two
SRAMs, so that the bands over and under it are about 440 um high. No
horizontal cut meets more than three SRAMs, and the channel keeps its
1,155 um.

At the same time the layer adjustments moved to a PRE_GLOBAL_ROUTE hook:
0.45 on met1, 0.35 on met2 and 0.1 on met3 and met4. A first run of these
adjustments read a stale placed database (the placed stage did not copy its
result to the flow's 3_place.odb), so its figures are those of the old
column with the new adjustments.

=====================  ===========  ===============  ===============
Figure                 stock, old   new adj., old    new adj., centred
=====================  ===========  ===============  ===============
overflow (tracks)      1,593        8,616            3,712
tightest area          134%         136%             110%
die above 100%         4.4%         1.9%             0.5%
worst setup (ns)       +1.16        n/a              +1.12
=====================  ===========  ===============  ===============

The overflow left is against the adjusted capacity; every gcell edge still
has free tracks (GRT-9010), and the congestion is spread in short rows west
of the column's edges.
