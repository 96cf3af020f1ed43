043: release 4.0 tests and sign-off
===================================

This run shows each new bench test failing on release 3.0's RTL and passing
on release 4.0's, and judges layout g of Runs, 042 with ``make signoff`` in
the working checkout at commit 1b974cc, after the record run of that layout.

Tests on both RTLs
------------------

Each new test also runs alone under its own name. With release 3.0's RTL
(``ID[31:24]`` = 20h) and the bench of 1b974cc, ``signoff run
signoff/sas_ecm.toml --only design,bench`` on those three runs::

    fail run/test=reset_pulse,seed=11: BENCH FAIL 109 errors in test reset_pulse
    ERROR cycle 444: copy of rst_n low for 1.00 ns from 1.00 ns before an edge with s_axi_aclk rising one edge later: core_rst never rose
    reset pulses on the delayed path: 570 swept, 5 without core_rst, 104 with the ready flops apart
    fail run/test=wait_milliseconds,seed=12: BENCH FAIL 5 errors in test wait_milliseconds
    ERROR cycle 549: phy 4 from 8001h for 50 us against phy 0 from 8000h for 100 us: phy 4 got RETRY, expected ACCEPT
    ERROR cycle 4553: phy 1 from 7fff against phy 2 from 8001, meeting 3955 cycles after phy 1's capture: phy 1 accepted, expected phy 2
    fail run/test=blocker_retrying,seed=13: BENCH FAIL 24 errors in test blocker_retrying
    ERROR cycle 280: phy 3 (count 0, address 30) to {4} 6 cycles after phy 4 to connected {12}: phy 3 got no status within 200 cycles, phy 4 was answered 25 times
    phy 3 behind a retrying phy 4: 24 of 24 cases unanswered

With release 4.0's RTL::

    PASS  bench        7 of 7 items passed
    reset pulses on the delayed path: 570 swept, 0 without core_rst, 0 with the ready flops apart
    phy 3 behind a retrying phy 4: 0 of 24 cases unanswered

Sign-off allows twelve bench runs, so the three tests run inside core_reset,
contention and pathway in the sign-off bench.

The bench found one fault of the first mended RTL: a claim took a phy whose
fresh OPEN was being answered REJECT at ingress in the same cycle, and the
claim's cancel answered it again (random, seed 1, cycle 7183). The cancel
now skips an OPEN whose status is being given (commit 051a55e).

Sign-off
--------

``make signoff`` at 1b974cc, in the working checkout with the build of Runs,
042, ran no stage again (every stage key unchanged) and took 46 minutes,
with the gate driver experiment below beside it for its first 15 minutes.
As it printed its results::

    scan shift: 8 chains, 10,692 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 6,274 hold buffers, 38,608 of 804,679 um2 cell area, 4.80% (limit 4%), failed
    PASS  bench        16 of 16 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 513 s
    PASS  electrical   19 of 19 items passed, 409 s
    PASS  slack        42 of 42 items passed, 411 s
    PASS  lvs          10 of 10 items passed, 1308 s
    PASS  clocks       16 of 16 items passed, 1707 s
    PASS  drc          3 of 3 items passed, 2079 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 155.66 (at most 140) [open: ...]
    PASS  faults       5 of 5 items passed, 180 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=8.0468e+05 wire_length_um=9.5726e+06 power_mw=155.66 period_ns=12.5 setup_slack_ns=0.35671 hold_slack_ns=0.13384 ...
    SIGNOFF OPEN sas_ecm (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
    clock figures ss_100C_1v60: core_clk mean insertion delay 5.587 ns (bound 5.20 ns), skew 0.970 ns (bound 0.70 ns), failed
    clock figures ss_100C_1v60: mean arrival at 47 AXI and 2404 core crossing registers, axi_clk less core_clk, -0.044 ns (bound 0.20 ns), passed
    clock figures ff_n40C_1v95: mean arrival at 47 AXI and 2404 core crossing registers, axi_clk less core_clk, -0.015 ns (bound 0.20 ns), passed
    clock tree power: 19.02 mW (limit 13 mW), failed

The open goal's reason is the pending row as it stood when the run began,
release 3.0's. The row now gives release 4.0's figures. The mutants check
passed with one survivor::

    survivor 27 (all): rtl/sas_ecm_open_ingress.v:114: bit 7 of the value after 'end else if (~&wait_time) begin' stuck at 0, in the logic of u_cm.ingress[9].open_ingress.wait_time

No test holds phy 9 in the millisecond range across a step that sets bit 7,
and none was added after this run.

The target exits with an error, since the project's own hold area, clock
figures and clock tree power bounds fail. The release run (``--release``)
was not made for release 4.0, and neither was a build from a clean
checkout.

``make handoff SIGNOFF_VERDICTS="PASS OPEN"`` then wrote and read back every
view in 5 minutes::

    abstract check: passed
    model: ss_100C_1v60, clock to output 10.344 ns at most, ...
    model: ff_n40C_1v95, clock to output 3.488 ns at most, ...
    model check: passed
    timing: func setup at ss_100C_1v60, worst slack 0.356 ns, 0.357 ns at sign-off
    timing: func hold at ff_n40C_1v95, worst slack 0.134 ns, 0.134 ns at sign-off
    timing: shift hold at ff_n40C_1v95, worst slack 0.134 ns, 0.134 ns at sign-off

Bench limits
------------

- The short-pulse cases drive a copy of the synchronizer and sequencer, with
  five flops in place of the phy_ready flops. At the DUT's own pins, with no
  delays, the ready flops cannot fall apart.
- The core reset's release is checked within 4 to 12 edges after ``rst_n``
  rises, not at the exact cycles of Interface, Core reset.
- The millisecond cases meet 12 cycles before or 24 after each step, so an
  error of one microsecond in the step (4 cycles at ``US_PRESCALE`` = 1)
  would pass. Only ``US_PRESCALE`` = 1 is run.
- No retrying-blocker case ends in PATHWAY_BLOCKED, since every case is
  accepted through the claim first, and only ``TRACKER_DEPTH`` 4 runs.
- No directed case has the claimed phy's own OPEN accepted in the same
  round. Only the random runs can reach that RETRY.
- The simulator of tools/ warns that ``blocker_misses`` and
  ``blocker_answers`` are used before their declarations.

The model accepts an ACCEPT on a phy with an OPEN outstanding when the
source was ever released from an entry that the phy's earlier OPEN blocked.
The RTL drops a claim at the request's next decision, so the model would
pass a claim used after a later block and release. The pathway test's case
in which phy 0 was blocked again behind a new OPEN of its blocker under a
new timeout now ends in the claim, so a new entry's own timeout is no longer
checked there.

Clock tree
----------

On layout g the core tree's mean insertion at the slow corner is 5.587 ns
and its skew 0.970 ns, against the bounds of 5.2 and 0.70 ns, so ``make
clock-figures`` fails::

    clock figures ss_100C_1v60: core_clk at 10692 all registers, insertion 4.846 to 5.816 ns, mean 5.587 ns, skew 0.970 ns
    clock figures ss_100C_1v60: core_clk mean insertion delay 5.587 ns (bound 5.20 ns), skew 0.970 ns (bound 0.70 ns), failed
    clock figures ss_100C_1v60: clk reaches 10676 registers through 10 to 26 clock cells, 19.7 on average

The tree's balance works on the placement estimate and pads every register
towards the latest one. On the mended RTL's netlist its first round found
registers up to 6.075 ns, where layout d's netlist had 5.829 ns, and it
added 1,290 delay stages against 842::

    d: balance round 0: core registers 2.670 to 5.829 ns, mean 4.193 ns
    d: balanced: core registers 5.212 to 5.581 ns, mean 5.370 ns, 842 delay stages
    g: balance round 0: core registers 2.286 to 6.075 ns, mean 4.236 ns
    g: balanced: core registers 5.536 to 5.933 ns, mean 5.714 ns, 1290 delay stages

One attempt, in a checkout of its own and judged at the balance, split every
gate driver whose loads saw more than 0.4 ns of slew on the estimate, before
the balance. It split 105 drivers and the balance then found registers up
to 6.467 ns (mean 5.991 ns balanced), so it was stopped there and is not
part of the flow. Which registers set the late bound was not traced.

Power
-----

``make power-breakdown`` on the record run of layout g, against release
3.0 (Runs, 039):

===========================  ==========  ===========
Class (mW)                   4.0 (g)     3.0
===========================  ==========  ===========
clock buffers and inverters  18.221      17.177
clock gates                  0.797       0.677
register clock pins          12.992      12.835
hold buffers                 2.018       1.716
other logic                  57.010      50.401
SRAMs                        64.546      64.546
leakage                      0.076       0.076
sum                          155.659     147.429
===========================  ==========  ===========

By unit, the stream registers and crossbar draw 56.97 mW, their register
clock pins included. The rise against release 3.0 was not split further.
