042: release 4.0 layouts and the setup sizing
=============================================

Release 4.0 is the RTL of release 3.0 with three faults mended (the reset
sequencer, the wait-time counter above 7FFFh and the claim of a released
request on its former blocker) and ``ID[31:24]`` at 30h. The flow and its
settings were release 3.0's. This run lays it out and judges each layout
with ``signoff run signoff/sas_ecm.toml --only slack,electrical,power`` (the
first also with ``clocks``), each in its own output folder.

Synthesis counted 59,715 cells, 10,694 of them registers, for a to d. The
bench then found a claim that answered a phy twice (the claimed phy's OPEN
was being answered at ingress in the same cycle), and the mended RTL
synthesizes to 58,852 cells with the same registers for e to g.

Layouts
-------

=====  ==========================================  ===========  =========  ==========
Run    Change                                      Setup (ss)   Hold (ff)  Power (tt)
=====  ==========================================  ===========  =========  ==========
a      release 3.0's flow                          +0.231 ns    +0.142 ns  151.90 mW
b      repair margin 0.35 ns after global routing  +0.187 ns    +0.138 ns  152.57 mW
c      setup sizing after the slew repair          stopped      n/a        n/a
d      as c, with kept cells left alone            +0.340 ns    +0.142 ns  151.90 mW
e      d on the mended RTL                         not judged   n/a        n/a
f      e, gate driver split after the trim         +0.344 ns    +0.035 ns  n/a
g      e, gate driver split before the trim        +0.357 ns    +0.134 ns  155.66 mW
=====  ==========================================  ===========  =========  ==========

The goals are +0.25 ns of setup slack and +0.10 ns of hold slack. Electrical
passed on a, b, d and g, and the clocks check on a. The figures of f are
from its record run's reports, which was stopped before its end.

Cause
-----

On a and b the worst paths run from ``phy_close`` inputs to the transmit
clock gates (``u_datapath.transmit[N].tx_gate``), for example on a::

    phy_close[1] (in)          4.4000    9.9054 v input external delay
    _3066_/Y (inv_4)           0.7362   11.5858 ^   17 loads, 243 fF, 1.02 ns slew
    ...
    transmit[15].tx_gate.u_gate/GATE       15.3123
    slack (MET)                            0.2306

The flow's final report put its worst path at +0.34 ns and none of these
near it. The port budgets count from a reference register near each tree's
mean arrival. The flow chooses it after the tree is built, on its estimate.
Sign-off chooses it again on its own extraction, and on b its reference
arrived at 5.557 ns against 5.433 ns for the flow's, so every input path
lost 0.12 ns. The clock gates sit near the top of the tree, 1.5 ns before
the mean, so these input paths have the least time. A larger repair margin
(b) changed the tree and the repairs but did not reach these paths, which
the repair saw above it.

Fix
---

Detailed routing now ends with a setup sizing after the slew repair (Plan,
Setup sizing). It measures the routed layout as the slew repair does, with
the port budgets set again from the constraints on that extraction, which
reproduced sign-off's slacks of b to the picosecond (0.1871 and 0.2277 ns).
Each cell on a path under 0.32 ns whose own delay exceeds 0.30 ns takes the
next drive strength, and each net with over 0.30 ns of wire delay gets a
repeater. Run c stopped when the sizing asked for a cell that the flow keeps
(``rebuffer5224``), and such cells are now left alone.

On d the sizing took 11 cells in its first round and 4 in its second, and
no net needed a repeater::

    setup0: 2 paths under 0.32 ns, 22 slow stages and wires
    setup1: 1 paths under 0.32 ns, 7 slow stages and wires
    setup2: 0 paths under 0.32 ns, 0 slow stages and wires

Layout d's worst setup path at sign-off was in the arbiter ring, from
``u_cm.ring_phase[1]`` to ``u_cm.arbiter[1].group_arbiter.token_rate[0]``,
at +0.340 ns, and the worst ``phy_close`` path at +0.357 ns. Its final
DEF::

    8dcabb2a42e4a2382b0947276b828144037b9ec4787629de177952e0a8a0117f  6_final.def

The project's own checks on d: scan shift passed on 8 chains and 10,692
flops, the reset simulation passed on the RTL and the netlist, and the hold
buffers take 5.24% of cell area (6,094 cells, bound 4%), against release
3.0's 4.58%.

Workload power on d was 151.90 mW against the goal of 140.0 mW (release
3.0: 147.43 mW).

A gated clock net over the slew limit
-------------------------------------

On e the slew repair reported one clock net it may not touch::

    net u_datapath.group_slice\[3\].buffer._0591_ still has 2.018 ns of slew at the slow corner

It is the gated clock of group 3's rate-match buffer. Its clock gate drives
it through a clkbuf_8 (``clock_gate_driver23973``), which fed 47 leaves and
balance stages spread over the buffer's half of the core. Release 3.0's
worst gated clock net, also behind a gate driver, was at 1.487 ns.

On f the slew repair copied that driver beside the far half of its loads
after the clock trim, and a second round split the copy's net again::

    round 1, clock net ..._0591_ at 2.018 ns: clock_gate_driver23973_split drives 24 of its 47 loads
    round 2, clock net clock_gate_driver23973_split_out at 1.523 ns: ..._split_split drives 12 of its 24 loads
    slew2: 0 pins over 1.40 ns

The buffer's input registers were then clocked earlier than the trim and its
hold repair had seen, and hold at the fast corner fell to +0.035 ns, from
``group_slice[3].buffer.in_pair[8]`` to ``group_slice[1].buffer.in_pair[24]``.
On g the clock-net pass runs before the trim. One split took the net under
the aim, the trim and its hold repair ran on the result, and hold is
+0.134 ns. g's final DEF::

    06a9953e4a64939b8f5222dcd0cb8533f502b3a2d4434b5d2842c52437268ddc  6_final.def

On g the hold buffers take 4.80% of cell area (6,274 cells), and the scan
shift and reset simulation pass. The record run of g renewed
runs/signoff.csv, and Runs, 043 judges g.
