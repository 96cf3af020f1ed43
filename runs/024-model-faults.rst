024: RTL faults aimed at the model's mended checks
==================================================

Run 023 left the model's checks looser in four places, with no RTL fault
aimed at them. The sign-off command's fault check now plants one deliberate
RTL fault for each, as a patch in tests/faults, and each must turn the
passing bench into a failing one.

With the bench of run 023, two of the four passed all twelve runs. RTL that
masks the destination set with ``PHY_ENABLE`` at capture was not seen,
because the model judged a RETRY, and a lower idle phy beside an ACCEPT,
against the set of the capture. RTL that releases an entry only when it sees
the blocker idle in a decision round was not seen either. A blocker answered
and opening again at once then leaves the blocked request in its old entry,
which at the pins looks like the silent blocking again that run 023 allowed,
and the model left the timing of that request's PATHWAY_BLOCKED open.

The model now forms the eligible set again for the round. A disabled phy is
never idle in the pin history, so only a phy enabled and idle for the whole
window before the status is added. A request released while none of its
choices has an OPEN outstanding can only be in new entries afterwards, so its
PATHWAY_BLOCKED must come at least (``PP_TIMEOUT`` - 1) microseconds less 8
cycles after the release. The first version counted every release and failed
random seeds 11, 31 and 46 on the released RTL, because the blocker that the
model guesses for a request held without a status was not always the RTL's
one. The pathway run gains a case for each fault: a destination enabled again
while its source waits behind a mutual pair, and a request whose blocker is
answered and opens again at once, with a 3 us timeout on the old entry and
1000 us on the new one::

    ERROR cycle 29177: phy 0 got RETRY in group 2 with no cause (choices 0300, tracker 1 of 4, ...)
    ERROR cycle 29441: phy 0 PATHWAY_BLOCKED 148 cycles after its release from a partial pathway, PP_TIMEOUT is 1000 us

The other two faults were caught by the bench as it stood. The fault in the
group best is caught mostly by the round judgement, and by the 12-edge bound
of an uncontended OPEN in both random runs and the rate-match run::

    ERROR cycle 8662: uncontended OPEN of phy 12, cycle 8649, not answered within 12 cycles

====================  =========================  ===========================================  ================================
Fault                 Interface section          Check that caught it                         Result
====================  =========================  ===========================================  ================================
eligible_at_capture   OPEN requests, Normal      RETRY judgement with the set formed again,   caught in ``test=pathway``
                      operation                  and the new pathway case                     after the bench change
group_best_any_group  Decision rounds            round judgement (8 runs), uncontended        caught in 8 of 12 runs
                                                 bound (3 runs)
release_missed        Partial pathways           PATHWAY_BLOCKED after a release, and the     caught in ``test=pathway``
                                                 new pathway case                             after the bench change
tracker_full_early    Partial pathways           RETRY judgement with the tracker count       caught in 5 of 12 runs
                                                 (5 runs), directed tracker-full cases
====================  =========================  ===========================================  ================================

The sign-off command ran bench, coverage and mutants on the changed bench
(build folder signoff/bench), and the fault check (signoff/faults)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed      (408 of 408 lines, 189 of 189 branches)
    PASS  mutants      2 of 2 items passed      (30 of 30, 20 of 20)
    PASS  faults       4 of 4 items passed

The pathway run grew from 29,371 to 29,997 cycles. The twelve runs took
32.4 s in that build, against the budget of 40 s, and random seeds 1 to 60
still pass. The model only checks that a tracker-full RETRY has a cause, so
a tracker that takes an entry beyond ``TRACKER_DEPTH`` is failed by the
directed tracker-full cases alone.

The interface now states, in Decision rounds, that the arbiters and the
choice of a destination group take an accepted destination as busy from the
decision broadcast, one cycle before the ACCEPT, as the RTL does and seed 17
of run 023 needs.
