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
=====  ==========  ======================  ======  =======  =======  ========  =====  =============  ==========================================
