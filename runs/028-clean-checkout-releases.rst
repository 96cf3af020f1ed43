028: clean-checkout sign-offs, release 1.1, and release 1.0 again
=================================================================

Commit a9b6a10 was cloned into an empty folder beside the locked files, with
an empty build/. Three runs were made on that one build, one after another.

Revision 1
----------

``make rev1-signoff`` synthesized and laid out release 1.0 from nothing, found
its final DEF's digest to be release 1.0's, applied the ECO and judged the
result. It took 50 min 13 s::

    rev1 eco: .../base/6_final.def is release 1.0's final layout (0ed09658ff0eae5469a9ea0bee6f9d1ca27c24d599e8cbe37e60cdeaf49ce18d)
    rev1 digest test: the ECO stage stopped on a moved cell, passed
    .../rev1/6_final.def: 464660 instances, 2545 on clock nets, 0 offenders
    Verdict: EQUIVALENT (exit 0): ...
    scan shift: 8 chains, 10,483 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 6,438 hold buffers, 40,554 of 739,011 um2 cell area, 5.49% (limit 8%), passed
    PASS  frozen       11 of 11 items passed, 550 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm_rev1: 31 passed; not applicable: rebuilt, levels, faults
    clock figures ss_100C_1v60: mean arrival at the port registers, axi_clk less core_clk, -1.048 ns, passed

The ECO layout's DEF has the same digest as run 026's
(``5e187b02...``), and every figure equals run 027's, so the record check
passed on the figures that run 027 wrote. The clock figures equal release
1.0's.

Release 1.1
-----------

``signoff run signoff/sas_ecm_rev1.toml --release`` on the same build, with an
out folder of its own, took 38 min 36 s::

    PASS  frozen       11 of 11 items passed, 522 s
    PASS  drc          3 of 3 items passed, 2308 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm_rev1: 31 passed; not applicable: rebuilt, levels, faults

Its report gives ``"release": true`` and nothing open or left out. Release 1.1
is commit a9b6a10. Revision 1's views were built and read back from run 027
on the same layout (``make handoff-rev1``).

Release 1.0 again
-----------------

``make signoff`` then judged release 1.0's layout on the same build, with the
faults check that run 024 added. It took 49 min 13 s::

    6_final.def: 464660 instances, 2545 on clock nets, 0 offenders
    scan shift: 8 chains, 10,483 flops, passed
    hold area: 6,438 hold buffers, 40,554 of 739,011 um2 cell area, 5.49% (limit 8%), passed
    PASS  faults       4 of 4 items passed, 183 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm: 31 passed; not applicable: frozen, rebuilt, levels

The base layout is built from release 1.0's scripts and sources, and its final
DEF has release 1.0's digest, so the record check passed on run 022's figures
and release 1.0 still builds with revision 1 in the project.

==========================  =================  =================
Figure                      Release 1.0        Revision 1
==========================  =================  =================
Verdict                     PASS, 31 checks    PASS, 31 checks
Setup slack, ss_100C_1v60   +0.253 ns          +0.253 ns
Hold slack, ff_n40C_1v95    +0.131 ns          +0.131 ns
Power, workload             142.8 mW           142.8 mW
Wire length                 8,822,186 um       8,822,933 um
Time                        49 min 13 s        50 min 13 s
==========================  =================  =================

Power takes each SRAM at 5 mW with its typical-only view, and every SRAM path
is timed on that view, so those figures are estimates.
