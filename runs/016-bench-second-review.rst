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

A new pathway case holds each tracker's four entries with four different
blockers, all four phys of the home group, and ends the blockers one at a time
in creation order or its reverse, over four rotations, for every group. Only
the request behind the ended blocker may be answered, and it must be. Scratch
copies of the RTL with an unloaded blocker in group 1 entry 3, group 0 entry
2, group 2 entry 1 and group 3 entry 0 each failed it, for example::

    ERROR cycle 7174: tracker 1 rotation 0 reversed, blocker phy 7 disabled: phy 2 behind it got no status

The pathway run grew from about 1.7 s to 4.1 s, and the twelve runs take
about 27 s together. With this case the sign-off command's run (build/bench7)
passed bench, coverage (100% of lines and branches), gatesim, and mutants at
30 of 30 and 20 of 20.
