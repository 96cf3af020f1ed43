014: RTL of the second review, and a whole sign-off
===================================================

The RTL took three changes (Plan, Status): the rate-match buffer's outputs
stop at a connection's end, ``phy_break`` tells a partner of its lost phy,
and a home starts each circle without the bids that leave on its edge.
Synthesis counted 55,641 cells and 10,485 registers, 2,308 and 56 more than
the RTL before. The flow ran from synthesis with run 013's tree bound::

    [INFO CTS-0901]  Latency 4512.4 - 4949.9 ps, skew 437.5 ps
    [INFO GRT-0752]  ... left an overflow of 2292 ...
    [INFO DRT-0199]   Number of violations = 0.

The floorplan check read 45.36% at the floorplan, equivalence of the placed
netlist was proved, and the early sign-off passed. The project's own checks
on the GDS passed: hold area 4.34% (6,050 hold buffers), scan shift through
eight chains of 10,483 flops, and the four-state reset run.

The sign-off command ran every check on this GDS (copies in build/snap4,
54 minutes at 10 cores). 28 checks passed, among them bench (the bench of
run 012, all twelve runs), coverage, mutants, gatesim, equiv, rtl, slack,
clocks, electrical, power, IR drop, DRC and LVS. One failed::

    fail nets: 1 nets break an antenna rule: clknet_2_0_0_u_cm_ingress_8__open_ingress__001_
      on met4 at clkbuf_3_0_0_u_cm_ingress_8__open_ingress__001_/A (ratio 3849.35, at most 3236.16)

The route hook had taken the repair's diode off that clock net, as it does on
every clock net, and its jumper pass found no layer above met4. Run 015 mends
it.

==========================  ===========  ===========
Figure                      run 012      this run
==========================  ===========  ===========
core tree latency (ns)      8.1 to 8.4   4.5 to 4.9
hold buffers, share         9.30%        4.34%
global route overflow       4,173        2,292
setup WNS, ss (ns)          -0.056       +0.373
hold WNS, ff (ns)           met          +0.125
==========================  ===========  ===========
