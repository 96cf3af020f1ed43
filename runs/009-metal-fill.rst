009: metal fill
===============

The final stage now lays metal fill by the platform's rules (``USE_FILL``).
The fill lands in the database and in the DEF's FILLS section, and the stream
stage has to carry it to the kit's fill layers. The platform's stream
technology maps no fill layer, so the reader put each metal's fill on layers
of its own choosing. The stream stage reads a run-time copy of it instead,
made by the top Makefile, in which the fill of met1 to met5 goes to datatype
28 of each mask layer:

=====  ==========  =========
Metal  GDS layer   Shapes
=====  ==========  =========
met1   36/28       1,507
met2   41/28       138,697
met3   34/28       53,305
met4   51/28       126,009
met5   59/28       150,800
=====  ==========  =========

Counts are from the first run with fill; the final layout has 464,757 shapes
in all, in its DEF and in its GDS alike. The reader also puts the fill into a
cell of its own under the top cell, and the rule decks take fill from the top
cell only, so ``flow/final_fill.py`` moves those shapes into the top cell after
the pin shapes are copied from datatype 16 to 20. The stream technology does
not take part in the make stages' keys before the stream stage, so a change of
it redoes only the GDS.

On the layout of run E of record 007 the checks that read the fill passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3363 s
   PASS  lvs          10 of 10 items passed, 1891 s
   PASS  routing      6 of 6 items passed, 1021 s
   PASS  antenna      1 of 1 items passed, 357 s

The rule deck does not read fill, and the kit's density rules were not asked
for. LVS checks the fill for shorts, and the routing check traces it for shorts
and for metal in the SRAMs' obstructions. Run G, the final one, differs from
run E only in the repairs at global routing; its DRC and LVS were not run.
