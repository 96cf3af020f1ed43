017: clock trees from the floorplan
===================================

The core tree was the tree builder's own at a skew bound of 0.5 ns (run 013),
11 to 16 levels and 4.5 to 5.0 ns at the slow corner on its estimate, and the
AXI tree was brought to it by a chain of clkbuf_2 at its root. Under the 5%
derates every nanosecond of clock path that launch and capture do not share
costs about 0.1 ns of setup and of hold, and chip integration has to balance
the whole insertion delay. We derived the trees from the
floorplan (Plan, Clocking), built what the derivation offered and judged each
tree at the tree stage against today's. Today's tree stays.

Method
------

Today's tree stage was saved first. Each other tree was built from the same
placement through the tree stage and its post-tree hook, at 4 threads (today's
tree came out the same at 4 and at 8). The new ``make tree-figures`` target
times a tree stage's layout with OpenROAD's placement estimate and reports the
insertion delay at the slow corner (midway between early and late arrival,
derates included, as the port budgets count it) over all registers and over
the registers on port paths, the levels of clock cells from the pin, the hold
cells in the layout and the power of the clock cells at the typical corner.
That power counts each cell's own power and that of the net it drives, with
each clock toggling at its own rate and all other nets at the default 0.1
transitions a cycle.

The designed trunk was tried in a scratch session on the placed layout: a
clkbuf_8 chain from the pin to the channel center (x = 1,640 um, y = 900 um),
four arms to quadrant taps at x = 1,200 and 2,100 um, y = 450 and 1,340 um, and
every clock load moved to the tap of its quadrant. The trunk reached its taps
2.2 ns after the pin, where the builder's own third level is reached at 1.8 ns.
With the tap nets, the 220 gated nets and the AXI net listed, the builder built
each net's tree alone and balanced none against another, so the core
registers lay 3.8 to 7.4 ns from the pin before any repair. Without the list
it kept the trunk and built its own tree below it, 18 to 23 levels and 6.1 to
6.5 ns. Balancing the 220 gated branches by hand below a trunk was not tried.

The builder's settings were then derived from what the floorplan gives: the
slew aim at the leaves from sign-off's limit of 150 ps at the typical corner
(200 ps at the slow corner in place of the builder's 143 ps), the strength of
the clock gates from the share of registers behind them (82%), copies of the
gates near their registers, and the AXI tree held back by the builder itself
in place of the chain. A cluster limit of 32 registers in 80 um gave 1,895
leaves in place of 1,334 and 291 ps of slew at a register, and clkbuf_8 alone
for the inner and root cells gave 19 to 26 levels and 6.4 to 6.8 ns on the
builder's estimate (3,555 hold cells). Neither was timed further.

Figures at the tree stage
-------------------------

All figures are at the slow corner after the post-tree repair, from ``make
tree-figures``, except the hold cells, which the repair inserted.

==============================  ============  ====  ====  ====  =====  =====  =====
Tree                            Core (ns)     Mean  Skew  Port  Lvls   Hold   Power
                                                                       cells  mW
==============================  ============  ====  ====  ====  =====  =====  =====
today's                         5.46 to 6.10  5.72  0.64  0.32  12-17  1,805  13.72
leaf slew aim 200 ps            5.20 to 5.89  5.65  0.69  0.45  13-18  1,585  14.60
slew aim 200 ps, gates x4       5.17 to 5.92  5.66  0.76  0.49  13-18  1,567  14.60
gates sdlclkp_4 (x4)            5.32 to 5.91  5.52  0.60  0.23  11-17  1,863  14.12
gates x4, kept in the repair    5.32 to 5.91  5.52  0.60  0.23  11-17  1,864  14.12
gate copies                     5.15 to 5.76  5.43  0.61  0.28  11-17  1,980  16.84
AXI tree held back by builder   5.46 to 6.10  5.72  0.64  0.32  12-17  1,803  13.73
==============================  ============  ====  ====  ====  =====  =====  =====

"Port" is how far the register on a port path farthest from the mean of all
registers lies from that mean, which sign-off allows up to 0.5 ns. "Lvls" are
clock cells from the pin to a register. The AXI mean sits 0.3 to 0.5 ns
before the core mean on this estimate in every row, because the chain is sized
on the builder's estimate. In today's tree the AXI
registers are 18 levels from the pin, 8 in the tree and 10 clkbuf_2.

The slew aim of 200 ps cut hold cells by 12% but took the port registers to
0.45 and 0.49 ns from the mean, too near sign-off's 0.5 ns to keep. Gate
copies cost 10% more hold cells and 23% more clock power. The builder holding
the AXI tree back gave today's figures, with 3 clkbuf_2 at the root and 17 to
19 levels in the AXI tree. The one candidate was every clock gate made
sdlclkp_4 before the tree (the builder's log reads 4.38 to 4.80 ns, 10 to 16
levels, against 4.51 to 4.95 ns and 11 to 16)::

    [INFO FLW-0944] 220 clock gates made sdlclkp_4
    [INFO CTS-0102]  Path depth 10 - 16
    [INFO RSZ-0032] Inserted 1863 hold buffers.

It is 0.2 ns earlier, with 0.05 ns less skew and port registers nearer the
mean, for 3% more hold cells and clock power. The post-tree repair sized 153
of its gates back to sdlclkp_1 (setup on the enable paths); keeping them at
sdlclkp_4 changed nothing at the tree stage.

Past the tree
-------------

Global routing decided it. With the gates made sdlclkp_4 the hold repair after
global routing inserted 5,350 hold cells (5,174 with the gates kept), against
4,378 for today's tree, and the whole layout held 7,213 hold buffers, 6.58% of
cell area, against 6,183 and 4.41%::

    [INFO RSZ-0046] Found 2964 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4389 hold buffers.
    hold area: 7,213 hold buffers, 49,596 of 753,540 um2 cell area, 6.58% (limit 8%), passed

The cause is the port budgets' reference register, which the constraints take
after the tree as the register nearest the mean and which global routing does
not choose again. In the sdlclkp_4 tree it was a register of the second
pass-through stage, the farthest from the pin, and on the global routes it
arrived 0.39 ns (slow) and 0.15 ns (fast) before the mean, so every input
path lost that much hold. Today's reference, an OPEN ingress register in the
north band, moved 0.13 and 0.05 ns. Sign-off chooses the reference again on
the extracted layout, so most of these cells buy nothing there. That GDS
passed sign-off's slack and electrical checks (table below).

The same global routes show how the AXI tree meets the core tree. The chain is
sized on the builder's placement estimate, where the core and AXI means were
5.03 and 5.09 ns. On the global routes the core mean is 5.79 ns at the slow corner and
2.21 ns at the fast, the AXI mean 4.96 and 1.83 ns, so the AXI registers come
0.8 and 0.4 ns early.

Today's tree
------------

The layout was built again to GDS with today's scripts. It is run 015's
layout, with the same hold cells (1,805 after the tree, 4,378 at global
routing) and the same overflow of 2,292.

==========================  ======================  ========================
Check                       Today's tree            Gates made sdlclkp_4
==========================  ======================  ========================
sign-off slack              pass, setup +0.296 ns,  pass, setup +0.327 ns,
                            hold +0.121 ns          hold +0.126 ns
sign-off electrical         pass, 19 of 19          pass, 19 of 19
hold buffers (hold-area)    6,183, 4.41%            7,213, 6.58%
output folder               build/so-clock          build/so-clock-first
==========================  ======================  ========================

::

    PASS  electrical   19 of 19 items passed, 368 s
    PASS  slack        42 of 42 items passed, 368 s
    figures: period_ns=12.5 setup_slack_ns=0.29625 hold_slack_ns=0.12149
    hold area: 6,183 hold buffers, 32,412 of 735,185 um2 cell area, 4.41% (limit 8%), passed

Sign-off's clocks check passed on the same GDS in 3,333 s at 2 jobs
(build/so-clocks)::

    PASS  clocks       16 of 16 items passed, 3333 s

Its figures on the extracted layout put the core mean at 5.66 ns at the slow
corner, near OpenROAD's placement estimate (5.72 ns) and the global routes
(5.79 ns), and the AXI mean at 4.77 ns, 0.89 ns early. At the fast corner
the means are 1.95 and 1.68 ns. The clock skew reads 0.75 ns, the port
registers lie within 0.34 ns of the mean and the largest clock slew at the
typical corner is 137 ps, against the limits of 0.5 ns and 150 ps.

Not checked
-----------

- The designed trunk with its gated branches balanced by hand, and any tree at
  the routed stage other than those above.
- Clock power from simulated activity. The figures above assume the default
  activity on gate enables, which sets how often the gated branches toggle.
- The port budgets taken again after global routing, which would spare the
  hold cells that the reference register's drift costs. The repair there runs
  inside the flow's global-route step, ahead of any hook.
- Sign-off's clocks check on any tree but today's. The builder's placement
  estimate reads 0.6 ns earlier than sign-off's extraction on today's tree,
  so the trees were compared on OpenROAD's estimate.
