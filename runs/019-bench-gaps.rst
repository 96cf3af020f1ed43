019: the bench's known gaps
===========================

The plan listed four gaps in the bench. Two are closed in existing runs, and
two stay listed with their reasons. The bench keeps its twelve runs.

``PHY_DROPS`` of a phy left connected to nothing
------------------------------------------------

The model took every pair from a phy in a connection that did not forward it
as unsure, and from then on skipped that phy's ``PHY_DROPS`` for the rest of
the run. It now counts a pair sent after the partner's ``phy_ready`` fell, as
the interface requires. A pair in the cycle of the phy's own ACCEPT or
``phy_conn_valid`` pulse, which the interface leaves open, only widens the
expected range. In the disable case of the registers run the partner now
holds back its pairs for 24 cycles before the fall and spends the credits it
still holds after ``phy_break``. Its ``PHY_DROPS`` is cleared before the fall
and must equal the pairs it sent::

    phy 2 disabled while connected to phy 9: 16 pairs from phy 9 dropped
    phy 2 disabled while connected to phy 9 through buffer 0: 8 pairs from phy 9 dropped
    phy 9 disabled while connected to phy 2 through buffer 0: 16 pairs from phy 2 dropped

Each check was seen to fail in a scratch copy. A model that leaves these
pairs out gave ``PHY_DROPS[9] 16, expected 0 to 0``, the direct check with an
expectation of zero failed on all three cases, and RTL whose connection stays
active after the partner's fall failed both::

    ERROR cycle 1981: PHY_DROPS[9] 0, expected 16 to 16
    ERROR cycle 1981: phy 2 disabled while connected to phy 9: PHY_DROPS[9] 0 after phy 9 sent 16 pairs connected to nothing, 0 credits unspent

``PHY_OPENS`` saturation
------------------------

The saturation run stopped at cycle 65,700, when ``PHY_DROPS`` had saturated
but each phy had about 21,900 REJECTs, so the run table claimed more than it
did. An OPEN takes three cycles at best (status two cycles after capture, the
next OPEN in the cycle after), so the upper half needs 196,605 cycles. The run
now goes on until every phy's count is at FFFFh and a hundred cycles beyond,
197,373 cycles instead of 66,323.
Scratch RTL in which that count wraps, which the old run could not tell
from the real one, failed it::

    ERROR cycle 196771: PHY_OPENS[0] others 33, expected 65535 to 65535

and so did a scratch model whose counts wrap::

    ERROR cycle 196771: PHY_OPENS[0] others 65535, expected 33 to 33

The lower half, the ACCEPT count, is kept as a gap. It needs about ten cycles
an ACCEPT, so about 655,000 cycles, about a minute for that run alone at the
pace of the sign-off build below, against the 40 s budget for all twelve.

``phy_break`` in the random run
-------------------------------

A random run disabled a phy eight times in whatever state it was in, and gave
one or two ``phy_break`` pulses. We tried disabling a phy every 300 cycles,
mostly one with a partner still in its connection, with a second phy at
times, and letting the partner spend its credits after the break. That gave
30 to 39 pulses in each of eight seeds, but two of the eight failed on limits
of the model, not of the RTL:

- ``phy 13 accepted on phy 3 outside its eligible set 1686``: phy 3 was
  disabled when the OPEN was captured and enabled again before its round. The
  interface forms the eligible set again for every round, but the model keeps
  the one of the capture.
- ``phy 6 won group 0 over phy 10 with the larger key``: phy 10 was released
  from a partial pathway and could have been blocked again, unseen, in a round
  that the model skips for a newly released bid.

The change is not kept, and the gap stays listed until the model forms the
eligible set for every round. Note that the bench before this change also
fails its random run with seed 9, which is not in the run list::

    ERROR cycle 8397: round of cycle 8397: phy 13 should have been decided in group 0, no status came

That failure has not been traced to the model or the RTL.

A fall on a decision edge
-------------------------

A ``PHY_ENABLE`` write is applied at the ``clk`` edge after an ``s_axi_aclk``
edge, and the core leaves reset one ``clk`` edge after an ``s_axi_aclk`` edge,
so one phy's fall always lands on the other parity from the decision edges. A
core reset drops ``phy_ready`` on any edge, but on every phy at once. No
legal port stimulus reaches the case, and it stays listed.

Results
-------

The sign-off command ran bench, coverage and mutants on this bench, three
jobs side by side (build/so-bench2)::

    PASS  bench        16 of 16 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 230 s      (408 of 408 lines, 189 of 189 branches)
    PASS  mutants      2 of 2 items passed, 481 s      (30 of 30, control 20 of 20)

==========================================  ======  ======
Figure                                      Before  After
==========================================  ======  ======
Saturation run, cycles                      66,323  197,373
Saturation run, sign-off build, alone       4.8 s   16.2 s
Twelve runs, sign-off build, one at a time  16.2 s  29.3 s
Twelve runs, as the sign-off command ran    12.2 s  28.9 s
==========================================  ======  ======

Before is build/so-base on the previous commit, after is build/so-bench2,
both timed on a machine that was running other compiles, so the times move
with the load by a second or two. A local build of the same sources ran the
saturation run in 7.8 to 9.9 s, and we have not found why the sign-off build
is twice as slow on it. The twelve runs stay under the 40 s budget, and the
saturation run takes more than half of their time.
