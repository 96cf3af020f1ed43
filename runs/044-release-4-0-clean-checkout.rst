044: release 4.0 from a clean checkout
=======================================

This run builds release 4.0 (commit 84e5509, sources judged at 1b974cc)
from an empty ``build/`` and judges it with ``make signoff`` at 2ddf636,
whose only change to an input of sign-off is the bench.

Rebuild
-------

``make gds`` in a fresh checkout at 5d64d49 (the README only since 84e5509)
took 14 minutes and wrote the same final DEF as Runs, 042's layout g::

    06a9953e4a64939b8f5222dcd0cb8533f502b3a2d4434b5d2842c52437268ddc  6_final.def

The tree's balance printed the same rounds as in Runs, 043, from 6.075 ns
to 5.714 ns mean with 1,290 delay stages.

Bench
-----

Commit 2ddf636 gives ``millisecond_step`` its waiter, rival, blocker and
partner as arguments and adds two sets of calls. Phy 9 steps from 807Fh and
from 8080h, met 3,957 and 4,073 cycles after its capture, and every phy
steps from FFFEh to FFFFh against a rival at FFFFh, met after the step. Run
on the contention test alone, with a fault planted in a copy of the wait-time
counter each time::

    bit 7 of phy 9's millisecond increment held at 0:
    ERROR cycle 42871: phy 9 from 807f against phy 8 from 8080, meeting 4077 cycles after phy 9's capture: phy 8 accepted, expected phy 9
    bit 2 of phy 13's:
    ERROR cycle 109079: phy 13 from fffe against phy 12 from ffff, meeting 4081 cycles after phy 13's capture: phy 12 accepted, expected phy 13
    bit 15 of phy 0's:
    ERROR cycle 55187: phy 0 from fffe against phy 1 from ffff, meeting 4081 cycles after phy 0's capture: phy 1 accepted, expected phy 0

The contention test grew from 35,083 to 117,755 cycles and runs in about
6 seconds.

Sign-off
--------

``make signoff`` took 42 minutes and ran no stage again::

    scan shift: 8 chains, 10,692 flops, passed
    reset sim: no control output unknown after reset in rtl netlist, passed
    hold area: 6,274 hold buffers, 38,608 of 804,679 um2 cell area, 4.80% (limit 4%), failed
    PASS  bench        16 of 16 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 322 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 155.66 (at most 140) [open: ...]
    PASS  faults       5 of 5 items passed, 155 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sas_ecm (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
    clock figures ss_100C_1v60: core_clk mean insertion delay 5.587 ns (bound 5.20 ns), skew 0.970 ns (bound 0.70 ns), failed
    clock tree power: 19.02 mW (limit 13 mW), failed

The mutants check now catches all 30 mutants it drew and 20 of 20 in the
control logic, where Runs, 043 left bit 7 of phy 9's wait time alive. Every
other figure equals Runs, 043's.

Not covered
-----------

- The new calls catch a bit of the millisecond increment held at 0 on any
  phy. A bit held at 1 is caught only where an existing call steps into a
  value with that bit clear (phys 1 and 9).
- The meeting time is taken at the waiter's own status, which comes one
  round after the rival's ACCEPT when the waiter loses, so the margin check
  around the step measures up to 4 cycles late in that case.
- The ``--release`` run was not made: it fails while a goal is open.
