023: random seeds outside the run list
======================================

After release 1.0 the random test was run with seeds outside the bench's run
list, on the bench of run 019 built by the sign-off command. Seeds 1 to 60
gave nine failures::

    seed 9   round of cycle 8397: phy 13 should have been decided in group 0, no status came
    seed 17  uncontended OPEN of phy 12 took 13 cycles
    seed 24  phy 4 won group 2 over phy 5 with the larger key
    seed 25  phy 4 accepted on phy 12 outside its eligible set 4000
    seed 42  phy 13 won group 1 over phy 8 with the larger key
    seed 46, 53, 57  ... should have been decided in group G, no status came
    seed 60  phy 13 got RETRY in group 0 with no cause

Each was traced at the pins, with the RTL's decision broadcast printed from a
scratch copy of the bench. All nine are faults of the reference model, and
none of the RTL.

- Seed 25. Phy 12 was disabled when phy 4's OPEN was captured and enabled
  again before it was decided. The eligible set is formed again for every
  round (Interface, OPEN requests), so the ACCEPT on phy 12 is right. The
  model kept the set of the capture.
- Seed 17. Phy 2's OPEN chose group 1 two cycles after phy 12's OPEN to that
  group, so phy 12's OPEN was contended and the 12-edge bound does not apply.
  The model judged contention only once, before the later group was known.
- Seeds 9, 24, 42, 46, 53 and 57. A request released from a tracker bid again
  in the next round, as Interface, Partial pathways allows, and was blocked
  again by its old blocker's new OPEN, which shows no status. The model
  skipped such a bid for six edges and then took it as surely bidding.
- Seed 60. The tracker was full with four entries, one of them 400 cycles
  old, so the RETRY is right. The model counted entries from a history of the
  last 64 requests, which had dropped that one.

The model now adds a phy enabled since capture when it is accepted, judges
contention again when the groups are final, lets a freshly released bid be a
hidden winner of its round, and counts a tracker's entries from the
outstanding requests. With that model, random seeds 1 to 100 pass, and the
sign-off command passed bench, coverage, mutants and gatesim on the twelve
listed runs (build folder so/bench4)::

    PASS  coverage     3 of 3 items passed      (100% of lines and branches)
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed      (30 of 30, 20 of 20)
    PASS  gatesim      24 of 24 items passed
    figures: bench_pairs_per_cycle=16 bench_open_cycles=11

The twelve runs took 33.8 s in the sign-off build, against the bench's budget
of 40 s.

The model's checks are looser in these four places. The bench still catches
every mutant of the command's draw, but no RTL fault aimed at these four
situations was planted to show that each check still fails on one.

The interface says that a phy is in a connection from the cycle of its ACCEPT
or ``phy_conn_valid``. The arbiters take a destination as busy from the
decision broadcast, a cycle earlier, and seed 17 depends on that. The plan
describes the broadcast (Plan, Decisions), but neither document states this
rule outright. The model and the RTL agree on it.
