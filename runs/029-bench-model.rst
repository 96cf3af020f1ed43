029: layout revision from the build, tracker depth in the model
===============================================================

The RTL now reads the layout revision 10h in ``ID[31:24]``, and the bench
still expected 00h written into the testbench, so every run failed at its
first ID read::

    fail run/test=workload,seed=1: BENCH FAIL 2 errors in test workload, after: ERROR cycle 25: ID read 10045345

The expected value now comes from the ``LAYOUT_REVISION`` define in
design.json's bench entry (``"defines": ["LAYOUT_REVISION=8'h10"]``), and the
testbench has no value of its own, so a build without the define stops. We
tried a list of ``NAME=VALUE`` strings and an object in two probe runs. Both
put ``-DLAYOUT_REVISION=8'h10`` on the simulator's command line, and we kept
the list, which has the form of that option. The revision is now checked apart
from the other ID fields, so a wrong one no longer leaves the tracker depth
unread. ``make bench-revision-test`` writes a copy of design.json that expects
the revision with its low bit inverted and one without the define, each with
a configuration of its own under build/, and passes only when the first fails
its ID read and the second does not build::

    ERROR cycle 25: ID layout revision 10, expected 11
    FAIL  bench        0 of 1 items passed, 74 s
    error run: the bench does not build: %Error: tb/sas_ecm_tb.sv:125:42: Define or directive not defined: '`LAYOUT_REVISION'

With the wrong copy given the right value, the target stopped with ``the wrong
copy passed``. With the sign-off command off the path, it stopped when it found
no run log.

The bench model only checked that a tracker-full RETRY had a cause, so a
tracker that took an entry beyond ``TRACKER_DEPTH`` was failed by the directed
tracker-full cases alone. The model now proves entries from below. A request
that would have won its group's round had it bid, and got no status, holds an
entry there, and keeps it while no OPEN of a phy that may be its blocker ends.
No request is proven in a round with a status for the group or within 16
cycles of a void or cancel. A first version counted only the requests that
the round judgement had already marked as blocked, and it saw at most one
entry per tracker in the twelve runs. The pathway run gains a burst for each
group, with requests one round apart to two phys held behind a mutual pair,
so the tracker fills in consecutive rounds and one more request follows. The
burst has no expectations of its own; the model judges it.

The planted fault (tests/faults) gives each tracker a spare entry and lets it
count itself full only if it was full in the round before too. It errs only
toward too many entries. A first version that registered the full flag a round
late also gave RETRY with no cause in 5 of 60 random seeds, so the RETRY
judgement would have caught it as well. The twelve runs with the fault:

=========================================  ================================
Bench                                      Bench check
=========================================  ================================
commit 1691c23, before the count           16 of 16 items passed
the count, with its failure switched off   16 of 16 items passed
the count                                  15 of 16 items passed
=========================================  ================================

The pathway run fails once in each group's burst::

    ERROR cycle 9453: round of cycle 9453: tracker 0 holds 5 entries, TRACKER_DEPTH is 4 (blocked phys 6 (since cycle 9437) 7 (since cycle 9441) 8 (since cycle 9445) 9 (since cycle 9449) 10 (since cycle 9453))

Outside the twelve runs the fault is rarely seen: random seed 38 of 60 fails
it by the round judgement, and the other 59 pass.

The sign-off command's fault check (folder signoff/faults) catches all five
faults, ``PASS  faults       5 of 5 items passed, 219 s``. On the released
RTL, random seeds 1 to 60 pass with the count, and so do seeds 11 to 20 of
every other run but saturate. The count reaches 4 of 4 entries in the
contention, core reset, pathway and first random runs.

The connection model could not tell a recovery winner's timer restart from no
restart, because its timer may expire at any time. Each entry now keeps a ghost
flag from a won recovery until its timer runs out again, and a round that
recovers a flagged entry stops the run. The copy that leaves the timer expired
now fails (four threads)::

    Assertion failed: norestart.m:398.11-80: entry recovered twice on one timeout
    45256 states, 131509 rules fired in 0s.

Phys 0 and 2 block each other, phy 0 wins on its SAS address, and the next
round recovers it again. The restart shows nowhere at the pins, because the
blocked request, its blocker and their keys stay fixed while an entry stands,
so a winner wins every later recovery too. ``make model`` on four threads, at
a load average of 7 to 9::

    model: connection passed in 188 s, 3947249 states, 23131697 rules fired
    model: pipeline passed in 227 s, 3350004 states, 14993619 rules fired

``make bench`` (build folder signoff/bench)::

    PASS  bench        16 of 16 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 244 s
    SIGNOFF PARTIAL sas_ecm (not signed off): 4 passed; not applicable: lock; ...

=============================================  ===============================  ===============================
Item                                           Before                           After
=============================================  ===============================  ===============================
bench runs passing                             0 of 12 (ID read 10045345)       12 of 12
twelve runs, simulator CPU time                32.4 s (run 024)                 30.2 s
pathway run                                    29,997 cycles                    30,865 cycles
planted faults caught                          4 of 4                           5 of 5
coverage, lines and branches                   408 of 408, 189 of 189           408 of 408, 189 of 189
mutants                                        30 of 30, 20 of 20 (run 024)     30 of 30, 20 of 20
connection model                               3,652,860 states, 158 s          3,947,249 states, 188 s
pipeline model                                 3,350,004 states, 233 s          3,350,004 states, 227 s
=============================================  ===============================  ===============================

The CPU time moves by a few seconds with the machine's load. This build's own
runs took 34.6 s with the revision fix alone and 30.2 s at the end, and the
saturate run is 18 s of it.

Not checked: ``make ci`` as a whole, whose layout targets were not run, and
revision 1's bench, whose patches no longer apply to this RTL and bench. The
count cannot see an entry beyond the depth while a void, a cancel or a status
for the group is near, nor a request held behind a blocker whose phy has
ended an OPEN since the request was captured. Only depth 4 was run, and for a
depth above 9 the burst has too few phys to fill a tracker. Seeds 11 to 20 of
the saturate run were not run.
