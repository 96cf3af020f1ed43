Runs
====

Each run that decided something has a short record beside this table. Slacks
are at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) unless a record says
otherwise. SRAM timing rests on the kit's typical-only view, so every slack
through an SRAM pin is an estimate.

=====  ==========  ======================  ======  =======  =======  ========  =====  =============  ==========================================
Run    Date        Stage reached           WNS ns  TNS ns   Hold ns  Overflow  DRC    Cell area um2  Note
=====  ==========  ======================  ======  =======  =======  ========  =====  =============  ==========================================
001    2026-12-19  synthesis               -0.44   -1.27    n/a      n/a       n/a    483,975        first full-size count, depth set to 4
002    2026-12-19  detailed placement      +0.96   0.00     n/a      n/a       n/a    see record     ideal clocks, after the resizer
003    2026-12-20  clock tree              +0.99   0.00     +0.15    n/a       n/a    664,941        budgets on the built tree, skew bound 0.35
004    2026-12-20  global route            +1.12   0.00     +0.15    3,712     n/a    see record     east column centred, layer adjustments
005    2026-12-20  global route            n/a     n/a      n/a      4,786     n/a    see record     density 0.38, gap mouths: not kept
006    2026-12-20  GDS                     +0.99   0.00     +0.12    4,149     0      712,954        sign-off slack passes, electrical fails
007    2026-12-20  GDS                     +1.08   0.00     +0.11    3,048     n/a    714,142        one slew miss left, clock check pending
008    2026-12-20  detailed placement      n/a     n/a      n/a      n/a       n/a    see record     die 2691 by 1794 um, 45.00% at floorplan
009    2026-12-20  GDS                     n/a     n/a      n/a      n/a       0      see record     metal fill on the fill layers, LVS passes
010    2026-12-20  global route            n/a     n/a      n/a      1,711     n/a    see record     layer adjustments: not kept
011    2026-12-20  sign-off                +0.99   0.00     +0.12    4,149     0      712,954        first whole run: 19 checks pass, 11 fail
012    2026-12-20  sign-off                -0.06   -0.06    met      4,173     n/a    767,587        RTL fix; 8 ns tree, hold buffers 9.30%
013    2026-12-20  GDS                     n/a     n/a      n/a      n/a       n/a    719,050        tree skew bound 0.5 ns, hold buffers 3.68%
014    2026-12-20  sign-off                +0.37   0.00     +0.13    2,292     0      734,100        RTL of the second review; 28 pass, antenna fails
015    2026-12-20  sign-off                +0.30   0.00     +0.12    2,292     0      735,185        clock buffer inputs made clkbuf_8 for antennas
016    2026-12-20  bench                   n/a     n/a      n/a      n/a       n/a    n/a            second review's cases; 30/30 and 20/20 mutants
017    2026-12-20  GDS                     +0.30   0.00     +0.12    2,292     n/a    735,185        own trunk and settings tried; tree kept
018    2026-12-20  GDS                     +0.18   0.00     +0.13    4,424     n/a    739,121        576 spare cells; AXI chain end by its pin
019    2026-12-20  bench                   n/a     n/a      n/a      n/a       n/a    n/a            two of four bench gaps closed
020    2026-12-20  hand-off views          +0.30   0.00     +0.12    n/a       n/a    n/a            views of the rebuilt layout, each read back
021    2026-12-20  partial sign-off        +0.25   0.00     +0.13    3,864     0      739,011        every stage audited; figures recorded
022    2026-12-20  sign-off, release       +0.25   0.00     +0.13    3,864     0      739,011        clean checkout of 8f62d5e; PASS, v1.0
023    2026-12-20  bench                   n/a     n/a      n/a      n/a       n/a    n/a            nine failing random seeds traced to the model
024    2026-12-20  bench                   n/a     n/a      n/a      n/a       n/a    n/a            four planted RTL faults, each caught
025    2026-12-20  model check             n/a     n/a      n/a      n/a       n/a    n/a            won recovery keeps its entry; 158 s, 233 s
026    2026-12-20  ECO, revision 1         +0.25   0.00     +0.13    n/a       0      739,011        one spare mux on li1 to met3, 747 um added
027    2026-12-20  sign-off, revision 1    +0.25   0.00     +0.13    n/a       0      739,011        PASS; figures recorded; views read back
028    2026-12-20  sign-off, releases      +0.25   0.00     +0.13    n/a       0      739,011        clean checkout of a9b6a10; 1.1 released, 1.0 PASS
029    2026-12-20  bench, model check      n/a     n/a      n/a      n/a       n/a    n/a            revision define, tracker count, 5/5 faults
030    2026-12-21  partial sign-off        +0.32   0.00     +0.11    n/a       n/a    734,230        release 2.0: spare cluster, clock trim
031    2026-12-21  ECO, trial              +0.32   0.00     +0.11    n/a       0      734,554        11h from the new cluster, li1-met2, 235 um
032    2026-12-21  sign-off, release       +0.32   0.00     +0.11    n/a       0      734,554        clean checkout of 124c23c; PASS, 2.0
033    2026-12-21  sign-off, release 1.1   +0.25   0.00     +0.13    n/a       0      739,011        clean checkout of a9b6a10 after 2.0
034    2026-12-21  power breakdown         n/a     n/a      n/a      n/a       n/a    n/a            release 2.0: 15.24 mW clock, 12.82 pins
035    2026-12-21  partial sign-off        +0.32   0.00     +0.10    n/a       n/a    726,637        designed clock tree, eight attempts
036    2026-12-21  ECO, trial              n/a     n/a      n/a      n/a       n/a    753,344        21h on release 3.0: 867 um, goal missed
037    2026-12-21  sign-off, release       +0.35   0.00     +0.14    n/a       0      753,344        clean checkout of 699f40e; release 3.0
038    2026-12-21  sign-off, release 2.0   +0.32   0.00     +0.11    n/a       0      734,554        clean checkout of 124c23c, run 032's figures
039    2026-12-21  sign-off, release       +0.35   0.00     +0.14    n/a       0      753,389        slew repair; clean checkout of b6e78e0, OPEN
040    2026-12-21  sign-off, release 2.0   +0.32   0.00     +0.11    n/a       0      734,554        clean checkout of 124c23c after 3.0, PASS
041    2026-12-21  sign-off, release       +0.35   0.00     +0.14    n/a       0      753,389        b6e78e0 from an empty build/, OPEN
042    2026-12-22  partial sign-off        +0.36   0.00     +0.13    n/a       n/a    804,679        release 4.0 layouts; setup sizing, clock split
043    2026-12-22  sign-off                +0.36   0.00     +0.13    n/a       0      804,679        release 4.0 at 1b974cc; OPEN, clocks missed
044    2026-12-22  sign-off, release 4.0   +0.36   0.00     +0.13    n/a       0      804,679        clean checkout of 84e5509; OPEN, 30/30 mutants
045    2026-12-22  partial sign-off        +0.42   0.00     +0.12    n/a       n/a    788,959        clock top candidate, 40h: mean 4.39, skew 0.61
=====  ==========  ======================  ======  =======  =======  ========  =====  =============  ==========================================
