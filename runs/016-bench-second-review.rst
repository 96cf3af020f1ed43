016: the bench of the second review
===================================

The bench took the cases of the second design review (Design review, SR-1 to
SR-6) and a model rule for ``phy_break`` in every run. On the RTL before its
arbitration change the new contention case failed in every capture phase::

    phy 4 won group 0 over phy 1 with the larger key

and the disable case showed that the specification and the RTL disagreed on
a rate-match buffer after a ``phy_ready`` fall. The interface now releases the
buffer with the connection, as the RTL does, and the model and the case
follow it.

The sign-off command ran lock, design, bench, coverage, mutants and gatesim
with this bench on run 015's netlists (build/bench6)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed      (408 of 408 lines, 189 of 189 branches)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed      (all 30 of 30, control 19 of 20)
    survivor 98 (control): rtl/sas_ecm_tracker.v:91: u_cm.arbiter[1].tracker.create_here[3]
      inverted as the condition of 'if (create_here[e]) begin', in the logic of
      u_cm.arbiter[1].tracker.entry[3].blocker

The run of 015, with the bench before these cases, had caught 20 of 20 control
mutants on the same RTL. The survivor leaves one tracker entry's blocker
unloaded at creation. An entry released early is hidden at the pins when its
request is simply blocked again by its real blocker, so the tracker cases need
a check in which each entry's end is seen.
