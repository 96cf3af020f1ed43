025: connection model and pathway recovery
==========================================

The connection model released a blocked request that won pathway recovery,
so the request bid again while its blocker's OPEN still stood. Interface,
Partial pathways keeps the entry and starts its timer again, and so does the
RTL. Its tracker reloads the deadline of an entry that wins recovery and
keeps the entry valid, and only a finished blocker releases it. The model README listed the
difference as a choice of the model.

The model now does the same. A winner keeps its entry with the timer started
again, and the entry is released when the blocker's OPEN is answered or
voided, in the same round if the blocker is answered there. A new invariant
checks that a blocked request bids again only once its blocker's OPEN has
ended. It reads a ghost record of each request's blocker, which is cleared
when either OPEN ends. Its first draft failed on the mended model::

    invariant "a blocked request bids again only once its blocker's OPEN has ended" failed
    Rule "decision round", w0: 2, w1: 0 fired.

Home 0 accepted phy 2's OPEN, and home 1 then blocked phy 0 on phy 2, since
every home reads the phys as they were at the start of the round. The entry is
released at the end of that round, as it should be, so the ghost record is now
set only for a blocker that is still arbitrating.

Each check that recovery touches failed once on a broken copy (first three on
one thread, the last on four):

==========================================  ===================================================================  =========  =====
Broken copy                                 Check that failed                                                    States     Time
==========================================  ===================================================================  =========  =====
winner released at once (the former model)  a blocked request bids again only once its blocker's OPEN has ended  40,104     1 s
winner left blocked, entry dropped          blocked requests have one entry                                      32,118     1 s
winner keeps its entry and bids             entries name arbitrating phys                                        40,104     1 s
partial pathway timer left out              every OPEN can be answered                                           3,020,242  141 s
==========================================  ===================================================================  =========  =====

The make rule runs its shell with ``-e``, so a failing checker had ended the
recipe before the trace and the verdict were printed. The checker's status is
now caught by hand. With a 5 s limit the rule reports::

    model: connection ran past 5 s
    model: connection FAILED (exit 124), log in build/model/connection.log

``make model`` on four threads, with other jobs raising the load average from
6 to about 20 during the run::

    model: connection passed in 158 s, 3652860 states, 21615010 rules fired
    model: pipeline passed in 233 s, 3350004 states, 14993619 rules fired

==========  =============  ============  ===========  ==========
Model       States before  States after  Time before  Time after
==========  =============  ============  ===========  ==========
connection  3,717,860      3,652,860     160 s        158 s
pipeline    3,350,004      3,350,004     223 s        233 s
==========  =============  ============  ===========  ==========

The figures before are those of the model README, taken at a load average
of about 14. The ghost record adds no state, since a copy without it also
reaches 3,652,860 states. The pipeline model is unchanged and already
followed the RTL.

The restart of a winner's timer is not checked. A copy that leaves the timer
expired passes with the same state count, because a timer may expire at any
time in the model.
