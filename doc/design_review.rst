Design review
=============

The plan was reviewed before design work by three reviewers who had no part in
it and had only the block's requirements and the plan. Each hunted one kind of
failure: ordinary operation, limits and mode changes, and budgets. They worked
concrete cases through the plan, recomputed its budgets and reported only
faults they could show. The plan was fixed as the table gives, and Plan
describes the result.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four tokens moving in step cannot reach their homes on four different
       edges, so all homes decide on one edge. A bid accepted at A2 re-enters
       another token at A0 from a stale group best and gets a second status.
     - high
     - All homes decide at ring phase 0. The broadcast carries up to four
       decisions, and group bests, tokens and trackers are cleared of all of
       them.
     - ``make model`` (pipeline), ``test=contention``
   * - DR-2
     - Phy 0 opens to {4, 8}. It bids in token 2 while phy 4 is busy, then also
       in token 1 once phy 4 closes, and both homes accept it. Two homes can
       likewise claim RMB0 on one edge.
     - high
     - An OPEN keeps the token group chosen at its first entry. Buffers are
       claimed through a fixed-priority grant across homes, and the loser gets
       RETRY.
     - ``test=contention``, ``test=ratematch``, ``make model``
   * - DR-3
     - Phy 12 is accepted as a destination while its own OPEN, sent before it
       saw ``phy_conn_valid``, is being captured. The OPEN looks legal and is
       accepted, so phy 12 ends up in two connections.
     - high
     - Accepting phy *d* cancels *d*'s OPEN with RETRY, including one captured
       up to two cycles before the homes see it. No home accepts a source that
       is connected or accepted on the same edge. The pin behavior is in
       Interface, Destination acceptance and the phy's own OPEN.
     - ``test=contention`` (capture 0 to 3 cycles after the accept),
       ``make model`` with the ingress register
   * - DR-4
     - A buffer that drops all primitives loses RRDY, ACK, DONE and CLOSE
       between a 6 Gb/s initiator and a 3 Gb/s target, so mixed-rate SSP and
       STP connections fail. A frame-descriptor FIFO also overflows on many
       short frames while the SRAMs are nearly empty.
     - high
     - An ordered queue in flops keeps the stream order, only deletable
       primitives are dropped, and source credits follow the smaller free
       space. In the design deletable primitives are dropped dword by dword,
       the SRAMs hold data dwords only, and the queue holds kept primitives
       and data runs (Plan, Rate matching).
     - ``test=ratematch``
   * - DR-5
     - In a core reset alone the AXI slave can accept a write just after the
       register file was cleared. An OPEN cleared by the reset is never
       answered, so its phy can send no other, and a connected source keeps
       sending on old credits.
     - high
     - A sequencer drops ``phy_ready`` and the AXI ready outputs first, resets
       the core one ``axi_clk`` cycle later and raises ready a cycle after
       release. A falling ``phy_ready`` voids pending OPENs, connections and
       credits.
     - ``test=core_reset``, four-state reset simulation
   * - DR-6
     - A microsecond tick between the sampling of two bids reads one at a count
       higher, which then wins against the stated order (about 2 of 80
       contended circles). A wait time of FFFFh wraps to 0 and loses every
       compare.
     - medium
     - Counters advance only on the edge before a circle's first group best,
       the prescaler is a multiple of four cycles, and counters saturate at
       FFFFh.
     - ``test=contention``
   * - DR-7
     - Phy 0 (wait 100) is partially blocked by phy 4, whose OPEN to idle
       phy 5 has wait 10. Both bid in token 1 and phy 0 wins each circle, so
       phy 4 waits for the timeout while repeated entries fill the tracker. Two
       phys opening each other get a second status from an entry that expires
       on stale state.
     - medium
     - A blocked request is masked from all group bests until its blocker is
       answered or its timer expires. A request has one entry, and trackers
       drop entries on the broadcast.
     - ``test=pathway``, ``make model`` (messages, deadlock)
   * - DR-8
     - The port buffers and a 17:1 select without 4-input muxes or five-input
       cells bring the block near 45,000 cells at depth 8, more than
       ``TRACKER_DEPTH`` can take back.
     - medium
     - Units re-budgeted with decoded AND-OR selects and no segment pipeline
       register unless timing needs one. The depth is set nearest 38,000 and
       the documents are corrected to the measured count.
     - first synthesis record in runs/
   * - DR-9
     - The north phy pins do not fit 1,500 um of met2 at two-track spacing
       (1,630 slots), and the 161 ``pt_out`` pins do not fit a 199 um band at
       two met3 tracks (146 slots).
     - medium
     - North and south pins on met2 and met4, bands of at least 200 um, and
       one-track met3 spacing where two tracks do not fit (Plan, Bands and
       pins).
     - floorplan check in CI, first placement
   * - DR-10
     - The 12-cycle bound fails for host 12 to drive 5 while drive 5 has its
       own OPEN pending. The request is partially blocked and answered at
       edge 13 or after a timeout.
     - medium
     - The bound applies to uncontended OPENs, defined as no other OPEN pending
       for the destination group and an idle phy in the destination set.
     - ``test=latency``

Also noted and taken into the plan:

- The pass-through stages have no reset, so a core reset does not break the
  two-cycle bus (``test=core_reset``).
- The tree builder balances each clock alone, so the clock script brings the
  two trees' insertion delays together (first placement and its clock tree).
- The group best uses six parallel compares, because a two-level tree does not
  fit the cycle (first synthesis record in runs/).
- The SRAM read capture is a rising-edge register, because no negative-edge
  scan flop survives the cell list (first synthesis record in runs/).

Rate-match buffer
-----------------

A later review of the rate-match buffer, in the form that kept pairs whole in
the SRAMs and their K flags as runs, found the faults below. Plan, Rate
matching describes the design that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RM-1
     - A 6 Gb/s phy on a 3 Gb/s connection sends {data, ALIGN} pairs. A rule
       that drops only pairs whose two dwords are deletable drops none of
       them, so the buffer fills and the slower phy gets half its rate.
     - high
     - Deletable primitives are dropped dword by dword, and the drain pairs
       the kept dwords again.
     - ``test=ratematch``
   * - RM-2
     - The SRAMs held the primitive dwords of kept pairs, while the block's
       requirements allow them data dwords only.
     - medium
     - Kept primitives are queue entries, and the SRAMs hold data dwords
       only.
     - ``test=ratematch``
   * - RM-3
     - Pairs whose K patterns alternate each start a new run, so the 16-entry
       run queue is full after 16 pairs while the SRAMs are nearly empty.
     - medium
     - Deletable primitives no longer make entries. A stream with a kept
       primitive in every dword still takes an entry a dword, so the buffer
       holds at most 16 of them, as Interface, Rate matching states.
     - ``test=ratematch``
   * - RM-4
     - When the newest run is also the head that the drain is emptying, the
       writer and the drain must change its one length count in the same
       cycle.
     - low
     - A run holds its end pointer. The writer moves the end and the drain
       compares it with its read pointer.
     - ``test=ratematch`` (single-pair runs)
   * - RM-5
     - A pair between the faster phy's pins and the buffer write was not
       counted by the credit rule, so a credit could be granted for room that
       pair was about to take.
     - low
     - A credit is counted until its pair is in the buffer's input register.
     - ``test=ratematch`` (fill case)
   * - RM-6
     - Interface, Closing and Interface, Rate matching disagreed on the pairs
       still in the buffer at the second close.
     - medium
     - Interface now gives one rule in both sections. The buffer's content is
       discarded when the connection ends.
     - ``test=ratematch`` (close orders)
   * - RM-7
     - Read data leaves the macro after the falling edge and has half a cycle
       to reach its capture register. The capture flops of the middle SRAM
       row may be placed away from the read pins.
     - medium
     - Open. The path is judged in placed and sign-off timing.
     - timing check at the ss corner
   * - RM-8
     - The buffer write ran from a source's input register, up to 3 mm away,
       to the SRAM pins in one cycle.
     - medium
     - A register at the buffer input, beside the SRAMs, takes the pair one
       cycle later.
     - placed timing

Second review of the plan
-------------------------

A second reading of the plan against the requirements found the cases below.
Cases 1, 2, 4 and 6 were faults of the plan that the specification had
already settled before this review. Cases 3 and 5 were faults of the design,
and were fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The plan does not say whether one ``phy_close`` or two end a
       connection. If the first close frees both phys, the late close of the
       second phy ends a new connection that was accepted on it in between,
       and on a rate-matched connection a CLOSE still in the buffer is lost.
     - high
     - Already in Interface, Closing. Both phys stay in the connection until
       the second close, and the buffer is released only then.
     - ``test=crossing`` (closes 20 cycles apart, direct and through a buffer)
   * - SR-2
     - A partial-pathway timeout that answers the blocker can hit a blocker
       whose bid is live in a token again after its own entry was released.
       The blocker then gets PATHWAY_BLOCKED and an ACCEPT for one OPEN.
     - high
     - Already in Interface, Partial pathways. A timeout answers only the
       blocked request, which does not bid while its entry stands. If it
       wins, its entry stays and its timer starts again.
     - ``test=pathway`` (timeout swept over the blocker's release, 108 cases),
       ``make model`` (connection: a recovery winner keeps its entry, Runs, 025)
   * - SR-3
     - When one phy of a connection is disabled, its partner is told nothing
       and waits for credits that cannot come, and the plan does not say
       whether the partner is idle or busy.
     - high
     - New output ``phy_break``. The partner stays in the connection and
       gets one ``phy_break`` pulse, and its link layer breaks the connection
       and closes (Interface, Ready and disable). A rate-match buffer is
       released at the fall, since nothing from it may reach the partner.
     - model rule in every run, ``test=registers`` and ``test=crossing`` (disable cases)
   * - SR-4
     - Credits taken from the smaller free space let a source hold 8 credits
       against 8 free queue entries. Eight pairs of two primitives each then
       need 16 entries.
     - high
     - Already in the design. Every credit not yet used counts as two data
       dwords and two entries (Plan, Credits).
     - ``test=ratematch`` (pairs of kept primitives against withheld credits)
   * - SR-5
     - At a decision edge the home starts the next circle with the group best
       registered the cycle before, which is the bid being decided. The
       broadcast removes it, the token circles empty, and an older bid of the
       same group loses a round to a younger bid of another group.
     - medium
     - The home starts the circle from its group's bids registered the cycle
       before, less every bid that leaves on the edge (Plan, Arbitration
       pipeline). A loser bids in the next round.
     - ``test=contention`` (three bids for two idle phys, every capture phase),
       ``make model`` (pipeline: circle start and group bests)
   * - SR-6
     - A queue entry that counts data pairs cannot describe an odd number of
       data dwords between two primitives, so a frame such as SOF, three data
       dwords, EOF cannot be replayed.
     - high
     - Already in the design. Deletable primitives are dropped dword by
       dword, and a run counts data dwords (Plan, Storage).
     - ``test=ratematch`` (frames of 1, 3 and 5 data dwords, primitives inside frames)

Findings on release 1.0
-----------------------

Release 1.0 was examined after sign-off for what its bench, models and layout
leave weak. Each finding and its answer:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
   * - RF-1
     - The bench model was mended in four places after the release (eligible
       set fixed at capture, contention judged once, re-blocked released
       requests, tracker count), and its checks are looser there. No RTL
       fault was aimed at them.
     - medium
     - One planted RTL fault for each, against Interface, OPEN requests
       (Normal operation), Decision rounds and Partial pathways. Two were not
       caught, and the model got two checks and the pathway run two cases.
       No fault showed the RTL wrong. The tracker count was an upper bound
       only, so a tracker that took an entry beyond ``TRACKER_DEPTH`` was
       failed by the directed tracker-full cases alone. The model now also
       counts the entries that surely stand, the pathway run fills each
       tracker in consecutive rounds, and a fifth fault with a spare entry
       is caught by that count and by nothing else.
     - sign-off ``faults`` (5 of 5), Runs, 024 and 029
   * - RF-2
     - The interface does not say that an arbiter takes a destination as busy
       from the decision broadcast, on which random seed 17 depends.
     - low
     - Stated in Interface, Decision rounds.
     - ``test=random`` seed 17 (Runs, 023)
   * - RF-3
     - The connection model releases a blocked request that wins pathway
       recovery, where the interface and the RTL keep its entry.
     - medium
     - The model keeps the winner's entry and restarts its timer, with a new
       invariant on when a blocked request bids again. A copy without the
       restart passed, since a timer may expire at any time in the model. A
       ghost flag now fails a round that recovers a winner again before a
       new timeout. The restart shows nowhere at the pins, because a winner
       wins every later recovery too.
     - ``make model`` (connection), Runs, 025 and 029
   * - RF-4
     - No spare cluster lies near the register file and the AXI slave, and
       the AXI tree arrives 1.05 ns ahead of the core tree on the extracted
       layout. Neither can change in a metal-only revision.
     - low
     - Release 2.0 places a spare cluster beside the read mux and the AXI
       slave (Plan, Spare cells) and trims the trees on extraction after
       routing (Plan, Clock trim). The phase at the crossing registers is
       -0.04 ns at the slow corner and +0.03 ns at the fast one, and
       ``make clock-figures`` fails above 0.2 ns. The trial ECO on release
       2.0 measures the cluster against revision 1's 747 um.
     - ``make clock-figures``, ``make floorplan-check``, Runs, 026, 030,
       031 and 032

Review of release 3.0's clock tree
----------------------------------

Before the tree was built, its plan (Plan, Clock trees) was reviewed by one
reviewer who had no part in it and had only the requirements and the plan.
The reviewer worked the farthest register, a gated branch of 160 registers,
the crossing registers, the port registers at both corners and hold at the
fast corner through it with the kit's Liberty tables. Each finding and its
answer:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Finding
     - Severity
     - Answer
     - Covered by
   * - CT-1
     - A register on a tap tree's net that also drives a gate cannot be
       padded, because the balance pads only cells whose registers all come
       early, so such registers could stay up to 1 ns early.
     - high
     - The builder balances each tap's tree against the delay behind its
       gates, so such registers come within a stage of the rest. The tree
       stage reads 0.33 ns of skew and the trim's extraction 0.65 ns
       (Runs, 035 and 037).
     - ``make tree-figures``, ``make clock-figures`` (skew bound 0.70 ns)
   * - CT-2
     - The farthest register is later than the plan's 4.4 ns, with the pin
       buffer, the tap's tree and the leaf at the gate's slow slew counted,
       so the mean may exceed 5.2 ns on extraction. The pin is not at the
       middle of the die.
     - high
     - The plan gives the pin's place and the measured reach (2.87 mm).
       The latest registers before the balance are OPEN ingress captures
       behind gates with slow outputs, which now get a driver. The mean on
       extraction is given against the bound.
     - ``make clock-figures`` (mean bound 5.2 ns), Runs, 035 and 037
   * - CT-3
     - A gate with eight leaves over its registers' spread drives more than
       sdlclkp_4's 334 fF, and its output and leaf slews break the 150 ps
       clock slew limit at the typical corner.
     - high
     - Seen on the first routed layouts: five gates at 336 to 449 fF and 57
       registers over 1.5 ns of slew at the slow corner, and later 2,635
       clock pins over 150 ps at the typical corner. Leaves hold at most 30
       registers within 400 um and are split while the estimate reads them
       over 0.14 ns at the slow corner (847 splits), and a gate whose output
       exceeds 0.4 ns drives its leaves through a clkbuf_8 (124 gates).
     - sign-off ``electrical`` and ``clocks`` (clock slew), Runs, 035 and 037
   * - CT-4
     - A late port register is not corrected by the trim, which pads only
       early ones, and the fast corner's ratio of wire to cell delay moves
       branches against each other.
     - medium
     - Port registers are bounded at both corners against their tree's mean
       by ``make clock-figures`` (0.35 ns), and sign-off's clocks check holds
       them within 500 ps at every corner.
     - ``make clock-figures`` at ss and ff, sign-off ``clocks``
   * - CT-5
     - The AXI tree's seven ungated registers arrive well before its gated
       ones, so the phase bound on the two means does not bound single
       crossing paths.
     - medium
     - The AXI gates get the same leaves and drivers as the core gates, and
       the AXI tree's registers lie within 0.4 ns of each other at the tree
       stage. The crossing paths are timed at both corners by sign-off.
     - sign-off ``slack`` (hold at ff_n40C_1v95), ``make clock-figures``
   * - CT-6
     - The hold-buffer goal of 4.0% has no derivation, and scan hops between
       flops on different branches could take the whole budget.
     - medium
     - The chains are stitched again by clock net after the tree (Plan,
       Clock trees). Scan inputs with hold buffers fell from 1,368 to 296,
       and a layout with large leaves held 3.7%, but the leaves that the
       slew limit needs took release 3.0 to 4.58%, which stays open
       (Runs, 035).
     - ``make hold-area`` (limit 4%)
   * - CT-7
     - The power derivation does not reach 140.0 mW, and sharper clock
       edges save nothing, since a flop's clock-pin energy is flat in slew.
     - high
     - Confirmed. The plan's power paragraph no longer counts on clock
       edges. The goal is missed and listed as pending with its best figure
       (README, Targets).
     - sign-off ``power``, ``make power-breakdown``, Runs, 035 and 037
   * - CT-8
     - The balance needs far more stages than the plan's few per branch,
       since near taps must wait for far ones.
     - medium
     - Measured: 523 stages on the first candidate and 1,053 on release
       3.0, most of them ahead of the trunk branches toward the taps nearest
       the pin and in front of split leaves. 492 stages took 1.02 mW.
     - ``make tree-figures``, Runs, 035
   * - CT-9
     - The rule on cells on clock nets is enforced only through the don't-use
       list.
     - low
     - The cell audit after every stage walks both trees from their ports
       and fails any other cell on a clock net.
     - ``make cts``, ``make grt``, ``make route``, ``make final``
   * - CT-10
     - The gate counts in the plan's sinks do not add up.
     - low
     - Corrected from the netlist: 218 gates of 14 to 160 registers.
     - Plan, Clock trees
