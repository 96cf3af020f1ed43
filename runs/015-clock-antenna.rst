015: antenna on a clock buffer input
====================================

Run 014's one antenna fault sat on a 510 um met4 wire from a clkbuf_8 to a
clkbuf_2 in the gated tree of ingress 8. A diode may not stay on a clock net,
and met4 is the top signal layer, so the jumper pass after detailed routing
could not mend it. Doubling the gate area at the input halves the ratio, and
clkbuf_8 has twice the input gate area of clkbuf_2 and clkbuf_4 (0.426
against 0.213 um2 in the cell LEF).

The hook after global routing now makes every clkbuf_2 and clkbuf_4 on a
clock net that the antenna repair gave a diode or load gate a clkbuf_8, and
legalizes only those cells. A first try of the same swap after detailed
routing moved the cell 3 um and left one open at its pin, so it is done
before detailed routing::

    [INFO FLW-0953] 5 clock buffers on 5 clock nets with antenna cells made clkbuf_8
    [INFO ANT-0002] Found 0 net violations.

Sign-off's slack, electrical and antenna checks passed on this GDS (copies in
build/snap5). Setup at ss_100C_1v60 read +0.296 ns (+0.373 in run 014) and
hold at ff_n40C_1v95 +0.121 ns. The hold check read 6,183 hold buffers, 4.41%
of cell area.

The sign-off command then ran every check on this GDS, 59 minutes at 10
cores, and gave its verdict::

    SIGNOFF PASS sas_ecm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage was 100% of 408 lines and 189 branches, mutants 30 of 30 and 20 of
20 (one set aside by the command's own rule), DRC ran 236 KLayout rules with
no marker, and LVS passed 10 of 10. The figures are in runs/signoff.csv.
