035: designed clock tree
========================

Release 2.0's core tree was the tree builder's own, 6.00 ns deep at the slow
corner on sign-off's extraction with 0.90 ns of skew, and its layout held
5,860 hold buffers (5.00% of cell area) and drew 143.61 mW (Runs, 032 and
034). We built the tree's top and gated branches ourselves (Plan, Clock
trees) on release 3.0's placement, judged each attempt at the tree stage with
``make tree-figures`` and on the routed layout with the trim's extraction,
``make hold-area`` and sign-off's slack, electrical and power checks, and
kept the last one.

Method
------

Every attempt starts from the same placement (RTL with 20h in
``ID[31:24]``) and runs the flow to GDS at 8 threads, in about 12 minutes.
Scratch sessions on the placed database tried the trunk cell, the tap and
leaf sizes and the balance before they went into the flow:

- A trunk of clkbuf_8 reached the taps 3.6 to 4.5 ns after the pin when
  every split was a branch cell at its taps' centroid, and 2.7 to 3.0 ns with
  branch points on shortest paths. clkinv_8 took 0.85 ns off that. buf_16
  was faster still, but the requirements allow only clkbuf and clkinv on
  clock nets.
- The builder grew three to five levels under a gate of 89 registers at its
  default slew aim. Leaves of our own at the registers' centroids, driven by
  the gate, replaced them.
- Padding every group of loads with one stage overshot, because a stage at a
  group's centroid drives that group's wire. Stages in front of single tree
  cells converged in three rounds.

Attempts
--------

Figures at ss_100C_1v60. Tree stage: ``make tree-figures`` on OpenROAD's
placement estimate. Routed: the trim's extraction (mean and skew), ``make
hold-area``, and sign-off's checks where run (``--only slack,electrical,
power``).

===  ==================================  ===========  ===========  =====  ========  ==========================
No.  Change                              Tree stage   Routed       Hold   Power     Sign-off
                                         mean, skew   mean, skew   area   mW
===  ==================================  ===========  ===========  =====  ========  ==========================
1    trunk, taps, leaves; balance on     4.55, 1.09   4.56, 1.19   6.49%  n/a       not run
     the router's layer-priced estimate
2    balance on gcell centres            5.00, 0.31   5.04, 0.63   5.04%  142.71    setup +0.016, 5 gates over
                                                                                    their load limit
2a   as 2, hold margin 0.05 and -0.001   n/a          n/a          5.03%  n/a       not run
     before routing
3    leaves within 200 um, a driver at   n/a          n/a          n/a    n/a       routing stopped on the
     six leaves, scan chains stitched                                               trim (fixed)
     again by clock net
4    leaves of 30 within 400 um, no      5.07, 0.31   n/a          4.10%  143.77    setup +0.353, hold +0.107,
     driver, 0.25 ns setup in hand                                                  3 gates over their limit
4a   as 4, no late allowance, hold       5.18, 0.34   n/a          4.21%  n/a       not run
     margin 0.12
5    a clkbuf_8 after every gate whose   4.82, 0.30   4.85, 0.45   3.71%  144.21    pass, setup +0.323,
     output slew is over 0.5 ns                                                     hold +0.097
5a   as 5, 0.1 ns setup in hand          n/a          n/a          n/a    n/a       not run: the trim's repair
                                                                                    changed 2,066 cells
6    as 5, trim hold aim 0.14 ns         4.82, 0.30   4.85, 0.45   3.73%  144.21    setup +0.343, hold +0.111;
                                                                                    clock pin slew up to 341 ps
                                                                                    at tt (own measure)
7    leaves of 12 within 80 um, gate     n/a          5.24, 0.50   4.76%  n/a       not run; slew 0.180 ns at
     drivers over 0.35 ns, aim 180 ps                                               ss at most
8    leaves of 30 within 400 um, split   5.12, 0.33   5.18, 0.65   4.58%  147.45    see Runs, 037
     while over 0.14 ns, drivers over
     0.4 ns, aim 180 ps
===  ==================================  ===========  ===========  =====  ========  ==========================

The sign-off figures of attempt 5 are the whole extraction's (``make
clock-figures``): mean 4.853 ns, skew 0.453 ns, port registers within
0.253 ns (slow) and 0.082 ns (fast) of the mean, AXI less core at the
crossing registers +0.006 ns at both corners, 10 to 22 cells from the pin.

What each attempt showed:

1. The router's own placement estimate prices a long clock wire by the layers
   it expects, and it read the designed trunk 0.6 ns faster than extraction
   did, so the balance left the near taps early. OpenROAD's estimate (gcell
   centres and the platform's wire values) read the same tree within 0.1 ns
   of extraction, so the balance now uses it (tools/README.rst).
2. The tree met its mean and skew, but five gates drove 336 to 449 fF against
   sdlclkp_4's 334 fF, and 57 registers behind them saw over 1.5 ns of slew.
   The trim's repair after routing changed about 2,300 cells, and sign-off's
   setup slack fell to +0.016 ns.
3. A driver on every gate with six leaves or more made those branches later
   and raised the whole target (5.49 ns on the router's estimate). The AXI
   chain's first shortening stopped on a dont_touch cell; the trim now frees
   the two cells it rewires.
4. Stitching the chains again by clock net took the scan inputs with hold
   buffers from 1,368 to 296 and the hold area to 4.10%. Keeping 0.25 ns of
   setup before routing left the trim's repair 8 cells, and sign-off's setup
   +0.353 ns.
5. A clkbuf_8 after each gate with a slow output made those branches faster,
   not slower, because the gate no longer drove the leaves' wire at 1.8 ns of
   slew. The tree's mean fell to 4.82 ns, the hold area to 3.71%, and every
   electrical item passed. Sign-off's hold slack was +0.097 ns, under the
   +0.10 ns goal, where the trim's repair had aimed at 0.12 ns.
6. Attempt 5 with the trim's hold aim at 0.14 ns met every goal of the tree,
   the hold area and the margins, and was taken as release 3.0 until its
   clock pins were timed at the typical corner on the record run's
   extraction: 2,635 register clock pins over sign-off's 150 ps, up to
   341 ps, 1,310 of them behind our leaves of 30 registers, 182 behind gate
   drivers and 200 behind gates that drove their registers themselves. The
   clean checkout's sign-off was stopped before its clocks check.
7. Leaves of at most 12 registers within 80 um brought the worst clock pin to
   0.180 ns at the slow corner on the trim's extraction (about 105 ps at the
   typical corner), but 1,545 leaves, 134 gate drivers and 1,257 delay stages
   put the mean at 5.24 ns and the hold area at 4.76%.
8. Leaves of 30 within 400 um, each split while the estimate reads it over
   0.14 ns at the slow corner (847 splits), keep the mean at 5.18 ns and the
   skew at 0.65 ns, with the worst clock pin at 0.232 ns at the slow corner
   on the trim's extraction. The hold area is 4.58%, over the goal. This is
   release 3.0's layout.

The ratio of the typical corner's slew to the slow corner's is about 0.58
for these leaves (341 and 588 ps on attempt 6), which puts sign-off's 150 ps
near 0.26 ns at the slow corner.

::

    hold area: 4,600 hold buffers, 27,070 of 726,637 um2 cell area, 3.73% (limit 4%), passed     (attempt 6)
    hold area: 5,632 hold buffers, 34,488 of 753,344 um2 cell area, 4.58% (limit 4%), failed     (attempt 8)

Release 2.0 fails the new clock-figure bounds on its own signed-off layout
and extraction::

    clock figures ss_100C_1v60: core_clk mean insertion delay 5.954 ns (bound 5.20 ns), skew 0.899 ns (bound 0.70 ns), failed

Power
-----

The designed tree draws less in its upper levels, but the balance, the gate
drivers and the gates made sdlclkp_4 give part of that back, and the scan
hops and the setup kept in hand add to the logic (attempt 5, ``make
power-breakdown`` on its sign-off power run):

=============================  =========  =========
Class (mW)                     2.0 (034)  Attempt 5
=============================  =========  =========
clock buffers and inverters    14.521     13.957
clock gates                    0.717      0.935
register clock pins            12.823     12.832
hold buffers                   1.658      1.417
other logic                    49.271     50.451
SRAMs                          64.546     64.546
leakage                        0.076      0.076
total                          143.612    144.213
=============================  =========  =========

In attempt 2, with no gate drivers, no restitched chains and no setup in
hand, the whole layout drew 142.71 mW and its tree 14.23 mW. Attempt 8,
release 3.0, draws 147.45 mW, with 17.85 mW in the tree (17.18 mW in its
clock buffers and inverters and 0.68 mW in the gates), 1.72 mW in hold
buffers and 50.42 mW in other logic (Runs, 037). No attempt came near the
140.0 mW and 13.0 mW goals, which stay open (README, Targets).

Not checked
-----------

- Attempts 1, 2a, 3, 4a, 5a and 7 were not signed off beyond the figures
  above. The clock pin slews of attempts 1 to 5 were not measured at the
  typical corner, and attempts 5 and 6 broke sign-off's limit there.
- Smaller leaves hold more hold buffers and more clock power. No attempt met
  the slew limit with the hold area under 4%.
- The power effect of the restitched chains alone was not measured: the
  attempt without them (5 less the restitch) was stopped in routing.
- Gate cloning, which the plan leaves to the builder's copies (Runs, 017),
  was not tried.
