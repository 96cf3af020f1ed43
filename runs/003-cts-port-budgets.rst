003: clock tree with port budgets on the built tree
===================================================

The first tree was repaired against the constraints as they stood before
the tree, so every port budget still counted from an ideal clock while the
registers saw 4.5 to 5.0 ns of insertion delay. Hold repair then padded
every port path and inserted 19,624 hold buffers (8.4% of area), and the
output paths of the pass-through bus missed setup by 1.27 ns at global
route:

.. code-block:: text

   [INFO RSZ-0032] Inserted 19624 hold buffers.
   [INFO LPN-0116] The worst path runs from u_passthru.second_data\[62\]$_DFF_P_/CLK
     to pt_out_data[62], with slack -1.268.

The tree stage now skips its own repair. The post-tree hook sets
``::clock_tree_built``, reads the functional constraints again (their path
is passed as ``FUNCTIONAL_SDC``), balances the AXI tree and then repairs
setup and hold at both corners. Each clock gets its own tree
(``-no_tree_balance``), and the clock script puts a chain of clkbuf_2 at the
root of the AXI tree until its mean arrival at the slow corner is within
half a stage of the core tree's.

The skew bound decided the depth of the core tree. At ``-max_skew 0.25``
and 0.3 the tree builder padded the tree to 22 to 29 levels and 8 ns of
insertion delay; at 0.35 and 0.4 it built the same tree of 12 to 17
levels. We keep 0.35.

==========================  =============  ============  ============
Figure                      before         0.25 ns       0.35 ns
==========================  =============  ============  ============
core insertion delay (ns)   4.54 - 5.01    7.93 - 8.24   4.68 - 5.07
core skew (ps)              472            303           390
AXI delay chain             none           33 clkbuf_2   14 clkbuf_2
hold buffers after tree     19,624         5,434         2,115
hold buffer area            8.4%           5.95%         1.62%
worst setup slack (ns)      -1.08          +0.18         +0.99
==========================  =============  ============  ============

Figures are by placement estimates after the post-tree repair. The
clock-skew check at the port registers was not run on this database.
