013: skew bound of the core tree
================================

Run 012's core tree was 8.1 to 8.4 ns deep, against 5.0 to 5.4 ns in run 007
with the same skew bound of 0.35 ns. Its tree step reported why::

    [INFO CTS-0911] The tree is balanced: 743 ps are kept back for what cells,
      legalizing and routing may add ..., which takes up the limit of 350 ps.
    [INFO CTS-0102]  Path depth 21 - 29

The reserve for routing left no room under 0.35 ns, so the builder padded
every branch. Hold repair grew with the depth, and its worst endpoints in the
repair log were input registers of the OPEN and stream ports.

The sign-off clocks check holds the registers on port paths within 500 ps of
the mean arrival, because the block has macros, so the bound of 0.3 ns taken
for run 003 was tighter than needed. The tree step alone was run again on run
012's placement with four bounds:

==========  ===============  ===========  ==============================
Bound (ns)  Latency (ns)     Path depth   Hold buffers after the tree
==========  ===============  ===========  ==============================
0.35        8.07 to 8.41     21 to 29     4,862
0.45        4.54 to 5.01     11 to 17     1,817
0.50        4.54 to 5.01     11 to 17     1,817
0.70        4.54 to 5.01     11 to 17     1,817
==========  ===============  ===========  ==============================

From 0.45 ns up the builder keeps its own tree (skew 0.47 ns), and found
nothing to gain by skew on purpose. The bound is now 0.5 ns. On the RTL of run
012, routed to GDS with that bound, the project's hold-area check read 5,016
hold buffers, 3.68% of cell area, and sign-off's slack and electrical checks
passed (setup and the three slew pins of run 012 included). The clocks check
of that layout had not ended when run 014 replaced it.
