045: a clock tree within its bounds, candidate for release 5.0
===============================================================

Release 4.0's core tree misses its mean insertion and skew bounds (Runs,
043). This run traces the late registers on the placement estimate, changes
the clock top in four places, and judges the result on a layout of the
RTL with ``ID[31:24]`` = 40h. It is a candidate only: no whole sign-off has
judged it, and release 4.0 stays the released layout.

Cause
-----

The balance pads every register towards the latest one, so the single
latest branch sets the tree's mean. On release 4.0's netlist, 1,110
registers came 5.75 ns or later before the balance, all under two taps::

    tap            tap arrival  slew   registers  latest
    clock_tap_34   3.425 ns     0.429  805        6.175 ns
    clock_tap_0    3.311 ns     0.438  567        5.941 ns

The path to the latest register::

    clk_port_buffer(clkbuf_8)            0.697  slew 0.639, four 600 um trunk wires
    clock_trunk_0(clkinv_8)              1.999  slew 0.546
    clock_tap_34(clkbuf_8)               3.425
    clkbuf_2_2_0_clock_tap_34_out        4.437  slew 0.412, four builder levels under the tap
    receive[15].rx_gate(sdlclkp_4)       5.366
    clock_gate_driver23992(clkbuf_8)     5.777
    clock_leaf_split_163(clkbuf_8)       6.173

The rate-match queue entries of group 1 have their registers in two bands
900 um apart. Their gates sit between the bands, and each gate driver fed
leaves in both at 0.8 to 1.1 ns of slew.

Steps
-----

Each step was judged at the tree stage (about a minute each) on the
balance's own figures, the latest register before the balance and the mean
after it:

=====================================================  ========  =========  ========  ======
Tree on release 4.0's netlist (30h)                    Latest    Mean       Stages    Taps
=====================================================  ========  =========  ========  ======
release 4.0's settings                                 6.175     5.714      1,290     46
trunk repeaters every 300 um                           5.883     5.432      1,134     46
and taps of at most 50 sinks                           5.748     5.262      1,158     64
and taps of at most 35 sinks                           6.384     5.805      1,127     78
50 sinks and a driver copy for each far load group     5.748     5.229      1,047     64
=====================================================  ========  =========  ========  ======

The last line, laid out to the end (layout c1) and judged with ``signoff run
--only slack,electrical,power``, met the mean (5.024 ns) but not the skew
(0.763 ns): the SRAM clock pins came up to 0.53 ns ahead of the core mean on
extraction, though the balance had timed them with the registers.

With ``ID[31:24]`` = 40h, the same settings put the latest register at
6.512 ns: a tap whose group spread over the SRAM field, from x = 10 to 529 um
and y = 238 to 1,162 um, with 27 registers 500 um away, under which the
builder grew nine levels. Keeping each tap's group within a span fixed it:

=====================================================  ========  =========  ========  ======
Tree on the candidate's netlist (40h)                  Latest    Mean       Stages    Taps
=====================================================  ========  =========  ========  ======
settings of c1                                         6.512     5.920      1,374     64
and taps within 250 um                                 5.339     4.831      1,374     148
and taps within 325 um                                 5.347     4.895      1,394     114
and taps within 400 um                                 5.139     4.590        908     104
and taps within 550 um                                 5.217     4.748      1,188     84
=====================================================  ========  =========  ========  ======

The clock trim after routing now also holds the SRAM clock pins to 0.30 ns of
the core mean, as it did the core port registers. The first layout with the
400 um span (r5b) met both core bounds but left the AXI tree's port
registers 0.373 ns from their mean, against 0.35, since the trim only moved
core port registers. The trim now moves the AXI port registers towards the
AXI mean in the same way.

Result
------

Layout r5c, all four changes, at ``ID[31:24]`` = 40h. The trim's last
round::

    round 3, slow corner: AXI less core at the crossing registers 0.083 ns, port registers within 0.293 ns (core) and 0.263 ns (AXI) of their tree's mean
    round 3, fast corner: AXI less core at the crossing registers 0.002 ns, port registers within 0.091 ns (core) and 0.097 ns (AXI) of their tree's mean

=====================================  ============  ============  ============
Figure                                 Release 4.0   r5b           r5c
=====================================  ============  ============  ============
Core mean insertion, slow (5.2)        5.587 ns      4.385 ns      4.385 ns
Core skew, slow (0.70)                 0.970 ns      0.610 ns      0.610 ns
AXI port registers from mean (0.35)    0.184 ns      0.373 ns      0.263 ns
Hold buffers (4%)                      4.80%         3.28%         3.28%
Setup slack, ss (0.25)                 +0.357 ns     +0.417 ns     +0.417 ns
Hold slack, ff (0.10)                  +0.134 ns     +0.121 ns     +0.121 ns
Workload power (140, estimate)         155.66 mW     154.28 mW     154.28 mW
Balance stages                         1,290         908           908
=====================================  ============  ============  ============

r5c's final DEF::

    62e957fdc62c2f31de11660d539c607c8a1f73464a351214a96ca2eec1c23a85  6_final.def

Not made
--------

- No whole sign-off, no rebuild from a clean checkout and no hand-off views
  of the candidate. Its DRC, LVS, antenna, clocks and IR checks were not run.
- The clock tree power of r5c was not broken down. Sign-off's clock group read 20.25 mW on r5b (release 4.0: 19.75 mW on layout c1's run).
- Layouts c1, r5b and r5c were built in a scratch checkout of the committed
  files; r5c's inputs are the commit that records this run.
