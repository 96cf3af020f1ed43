027: revision 1 signed off, figures recorded, and its views
===========================================================

The whole sign-off of ``signoff/sas_ecm_rev1.toml`` ran on run 026's ECO
layout (commit 4e999ca) with ``--record``, which wrote revision 1's figures to
runs/signoff.csv. It took 44 minutes::

    PASS  frozen       11 of 11 items passed, 581 s
    PASS  electrical   19 of 19 items passed, 383 s
    PASS  slack        42 of 42 items passed, 389 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
    SIGNOFF PASS sas_ecm_rev1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the layout with release 1.0's final DEF and found
the ports, base layers, placement, clock tree, pins, pin order and outline
unchanged, and no change on via3, met4, via4 or met5. The goals hold no cell
added, removed, moved or resized.

Against release 1.0 (run 022) the figures that moved are the wire (8,822,186
to 8,822,933 um), the vias (799,314 to 799,365), the wire capacitance
(1,889.95 to 1,890.14 pF at the slow corner), the power (142.8226 to
142.8227 mW) and the clock arrivals, by under 0.02 ps. Synthesis of the
patched RTL counts 55,383 cells, against 55,633 for release 1.0's RTL, and is
judged only as the equivalence reference. The worst setup and hold slacks
are those of release 1.0, +0.253 and +0.131 ns.

``make clock-figures`` on this run's extraction gave release 1.0's figures::

    clock figures ss_100C_1v60: core_clk at 4466 port registers, insertion 4.967 to 5.689 ns, mean 5.434 ns, skew 0.722 ns
    clock figures ss_100C_1v60: axi_clk at 67 port registers, insertion 4.334 to 4.401 ns, mean 4.386 ns, skew 0.067 ns
    clock figures ff_n40C_1v95: core_clk at 4466 port registers, insertion 1.737 to 1.958 ns, mean 1.869 ns, skew 0.221 ns

``make handoff-rev1`` built revision 1's views from the run in 3 min 48 s and
read each back. The abstract is byte for byte release 1.0's (run 022), and
the netlist timed with the hand-off SDC and SPEF gives sign-off's worst slacks
within 1 ps::

    timing: func setup at ss_100C_1v60, worst slack 0.254 ns, 0.253 ns at sign-off
    timing: func hold at ff_n40C_1v95, worst slack 0.131 ns, 0.131 ns at sign-off
    timing: shift setup at ss_100C_1v60, worst slack 9.999 ns, 9.999 ns at sign-off

The project's own checks on this layout (digest test, audit, equivalence,
scan shift, reset simulation, hold share) are given in run 026.
