033: release 1.1 rebuilt from its commit after release 2.0
==========================================================

Main's sources are release 2.0's, and revision 1's make targets were retired
from it. Release 1.1 must still build from its own commit. A fresh clone of
a9b6a10 with an empty build/ ran ``make rev1-signoff``: release 1.0's flow,
revision 1's ECO stage, the project's own checks and the whole sign-off of
``signoff/sas_ecm_rev1.toml``. The first try was stopped by the machine
running out of memory while another whole sign-off ran beside it::

    /bin/bash: line 8: 19991 Killed                  signoff run signoff/sas_ecm_rev1.toml ...

The second, on the same build, ran with release 2.0's flow and a narrow
sign-off run beside it, and took 46 minutes::

    rev1 digest test: the ECO stage stopped on a moved cell, passed
    scan shift: 8 chains, 10,483 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 6,438 hold buffers, 40,554 of 739,011 um2 cell area, 5.49% (limit 8%), passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sas_ecm_rev1: 31 passed; not applicable: rebuilt, levels, faults

The rebuilt layouts have the digests of Runs, 026 and 028::

    0ed09658ff0eae5469a9ea0bee6f9d1ca27c24d599e8cbe37e60cdeaf49ce18d  base/6_final.def
    5e187b02eeb86e130058e4e59a2aad87f56a284b2315694d03cbbc0fde391261  rev1/6_final.def

==================================  ==============  ==============
Figure                              Run 028         Run 033
==================================  ==============  ==============
Setup slack, ss_100C_1v60           +0.253 ns       +0.253 ns
Hold slack, ff_n40C_1v95            +0.131 ns       +0.131 ns
Port skew                           0.436 ns        0.436 ns
Workload power (estimate)           142.82 mW       142.82 mW
Wire length                         8,822,933 um    8,822,933 um
==================================  ==============  ==============

Release 1.1's own clock figures target reports the phase at its port
registers (-1.048 ns at the slow corner), and has no bound. The bounds of
``make clock-figures`` came with release 2.0. The ``--release`` run of
release 1.1 was not repeated.
