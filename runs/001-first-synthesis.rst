001: first synthesis at full size
=================================

The first synthesis of the whole RTL counted the cells by unit, so that
``TRACKER_DEPTH`` could be set and the planned size corrected (design review
DR-8). Synthesis ran at ss_100C_1v60 with the approved cell list, registers
kept, and the SRAM's typical view.

The RTL first synthesized at 50,323 cells at depth 8, before the rate-match
buffer was rebuilt to delete primitives dword by dword. The current RTL gives:

===========  =======  =========
Depth        Cells    Registers
===========  =======  =========
4            53,399   10,425
8            55,563   10,841
16           60,124   n/a
===========  =======  =========

About 550 cells go with each step of depth across the four trackers, so no
depth in the legal range of 4 to 16 comes near the planned 38,000. Depth 4 is
nearest and is now the default.

Cells by unit at depth 4 (eight SRAMs included in the total):

===========================================  =======  =========
Unit                                         Cells    Registers
===========================================  =======  =========
Datapath: stream registers and segments      18,243   2,176
Rate-match buffers, four                     9,790    3,568
Group arbiters, four                         9,908    856
OPEN ingress, sixteen                        3,427    1,808
Connection table                             1,878    288
Partial-pathway trackers, four               674      416
Connection manager glue                      4,131    94
Register file                                3,524    809
AXI4-Lite slave                              739      67
Pass-through                                 324      322
Top and resets                               761      21
Total                                        53,399   10,425
===========================================  =======  =========

The plan's estimate was 45,150. The crossbar came out near its estimate; the
arbiters, with 80-bit compares on every hop and six in each group best, and
the rate-match buffers, whose queue holds 32-bit primitive dwords, are the
largest excess. No function was cut.

Slack with ideal clocks and fan-out wires was -0.44 ns (TNS -1.27 ns), on a
rate-match buffer's queue bookkeeping; placement decides it (run 002).

Not checked here: timing with wires, and hold.
