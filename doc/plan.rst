Plan
====

sas_ecm switches the dword-pair streams of sixteen 6 Gb/s SAS phys and decides
their OPEN requests. It is one flat level on sky130hd, clocked at 80 MHz, with
55,641 standard cells after synthesis (planned at about 38,000) and eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros.
The ports, registers and the behavior seen at them are given in Interface.
Where this note and the block's requirements differ, the requirements hold.

- A pair is captured at the source's pins, crosses one crossbar segment and
  leaves from a register at the partner's pins.
- Four group arbiters on a token ring decide OPENs. Arbiter A\ *g* decides for
  the destination phys of group *g* and holds that group's token and
  partial-pathway tracker.
- Four rate-match buffers carry the fast-to-slow direction of connections
  between phys of different link rates.
- An AXI4-Lite slave on the half-rate clock reaches a register file on the
  core clock.
- The neighbor's 161-bit trace-and-statistics bus crosses the block in two
  register stages.

Units
-----

==============================  =====  ==============================================================  ======  =========
Unit                            Count  Contents                                                        Cells   Registers
==============================  =====  ==============================================================  ======  =========
Stream registers and crossbar   1      input and output registers, four segments, credit forwarding    18,243  2,176
Rate-match buffer               4      SRAM wrappers, input register, entry queue, drain, credits      9,790   3,568
Group arbiter                   4      group best, ring hop, home decision                             9,908   856
OPEN ingress                    16     OPEN registers, wait-time counter, checks, status register      3,427   1,808
Connection table                1      phy state, closes, connection outputs                           1,878   288
Partial-pathway tracker         4      ``TRACKER_DEPTH`` entries                                       674     416
Connection manager, shared      1      ring phase, microsecond tick, broadcast, buffer grant           4,131   94
Register file                   1      registers and per-phy counters on the core clock                3,524   809
AXI4-Lite slave                 1      slave on the register clock                                     739     67
Pass-through                    1      two 161-bit register stages without reset                       324     322
Top and resets                  1      ``phy_ready`` registers, synchronizer, sequencer                761     21
Total                                                                                                  53,399  10,425
==============================  =====  ==============================================================  ======  =========

The figures are the first synthesis of the RTL at depth 4, eight SRAMs
included in the total (Runs, 001). The plan's estimate was 45,150. The
arbiters, with an 80-bit compare on every hop and six in every group best, and
the rate-match buffers, whose queue holds 32-bit primitive dwords, take most of
the excess. The flow adds port buffers, scan flops, taps and the clock trees on
top.

``TRACKER_DEPTH`` may be set from 4 to 16. Each step of depth costs about 550
cells across the four trackers (53,399 cells at depth 4, 55,563 at 8, 60,124 at
16), so every legal depth is far above the 38,000 that the requirements plan
for. We set the depth nearest that figure, 4, and the planned size of this
block is corrected to the measured 53,399 cells. No function was padded or cut
to reach a figure.

Data path and credits
---------------------

- A pair is captured in the input register at the source's pins, passes the
  select of the destination's segment and is captured in the output register at
  the destination's pins. It reaches the partner two cycles after the source
  sent it, on all sixteen ports at once.
- Segment *g* drives outputs 4g to 4g+3. Each output bit has a decoded 17:1
  AND-OR select over the sixteen input registers and the group's rate-match
  buffer, about 12 cells a bit. The select is built from two- to four-input
  AND-OR cells because the 4-input muxes and the cells of five or more inputs
  are off the cell list.
- The longest stream path runs from a north input register to a south output
  register, about 1,600 um through the 17:1 select. We estimate it at 6 ns of
  the 12.1 ns left after the setup uncertainty, so the segments have no
  pipeline register. One is added only if placed timing shows the need, and it
  would change the two-cycle latency in Interface, Streams and credits.
- A transmit credit from a connected destination takes the reverse route
  through a one-bit select and leaves as a receive credit to the source two
  cycles later.
- The block holds no stream storage outside the rate-match buffers. The link
  layers cover the credit round trip (Integration notes, Credits).

Rate matching
-------------

A connection between phys of different link rates sends its fast-to-slow
direction through the rate-match buffer of the slower phy's group (RMB0 to RMB3
for groups 0 to 3). The other direction is switched directly. A buffer serves
one connection at a time. It is claimed when the OPEN is decided, and when the
connection ends it is emptied and the credits it holds are discarded.

Storage
~~~~~~~

- Each dword of an incoming pair is classified on its own. Deletable
  primitives (Interface, Rate matching) are dropped, whatever the other dword
  of the pair holds.
- Data dwords (K clear) go to the two SRAMs, which form one FIFO of 512
  dwords. Data dword *i* is written to macro *i* mod 2 at address *i*/2, and
  each macro has its own address. The SRAMs hold data dwords only.
- Kept primitives and runs of data dwords are entries of a 16-entry queue in
  flops. An entry has 33 bits: a kind bit and either the primitive dword or
  the data pointer just past the run's last dword.
- Data dwords extend the newest run while it is open. Since a run holds its
  end pointer rather than a length, the writer can extend the run that the
  drain is emptying.
- The queue is built as two banks of eight, with successive entries in
  alternate banks. Each bank then has one write bus, and the head entry and
  the one after it are read side by side.

A stream with a kept primitive in every dword takes one entry a dword, so the
buffer holds at most 16 of them. Interface, Rate matching states this limit.

We first kept each pair whole and dropped a pair only when both of its dwords
were deletable. A 6 Gb/s phy on a 3 Gb/s connection sends {data, ALIGN} pairs,
none of which that rule drops, and the slower phy got half its rate (Design
review, RM-1).

Drain
~~~~~

- The drain rebuilds the kept stream from the head entry, the entry after it
  and the data FIFO. It sends the stream two dwords to a pair, one pair for
  each transmit credit of the slower phy, so the pairing may differ from the
  faster phy's.
- A kept dword that is alone in the buffer waits for a second one. After four
  cycles it is sent with ALIGN(0) (7B4A4ABCh, K set) as dword 1.
- Transmit credits that the drain cannot use yet are counted up to 63, and
  further ones are dropped (Integration notes, Credits).
- The drain reads only SRAM words written at an earlier edge, because a read of
  the word being written on the other port is not defined by the macro.

Credits
~~~~~~~

The buffer grants the faster phy its receive credits from two room counts:

- data room, 512 less the data dwords held less twice the credits outstanding
- entry room, 16 less the entries held less twice the credits outstanding

A credit is granted in a cycle in which both are at least 2. It stays
outstanding until its pair is in the buffer's input register, and the pair
then gives back the room it did not use. A pair stores at most two data dwords
and two entries, so every pair on credit fits.

At most 8 credits are outstanding, and 7 while a run is open, because the open
run holds an entry. A credit granted in cycle *t* is at the faster phy's pins
in cycle *t*\ +1. If the link layer sends its pair *L* cycles later, counted at
the pins, the pair is in the buffer's input register in cycle *t*\ +3+\ *L*
and its room can be granted again in cycle *t*\ +4+\ *L*. The faster phy therefore sends
at most 7 / (4 + *L*) pairs a cycle while a run is open. A 6 Gb/s phy on a
3 Gb/s connection puts one data dword in each pair, and the slower phy needs
0.94 of them a cycle. It gets that rate for *L* up to 3 and 0.875 at *L* = 4.

The first credit reaches the faster phy's pins in the fourth cycle after the
ACCEPT.

Timing
~~~~~~

A pair at the faster phy's pins in cycle *p* is written as follows.

=======  =====================================================================
Cycle    Step
=======  =====================================================================
*p*      pair at the faster phy's pins
*p*\ +1  datapath input register, through the segment's buffer-write select
*p*\ +2  buffer input register, dwords classified, SRAMs and queue written at
         the end of the cycle
=======  =====================================================================

The buffer has its own input register beside the SRAMs, because the path from
a far input register to the SRAM write pins is up to 3 mm long (Design review,
RM-8).

A transmit credit of the slower phy at its pins in cycle *c* gives a pair as
follows.

=======  =====================================================================
Cycle    Step
=======  =====================================================================
*c*      credit at the slower phy's pins
*c*\ +1  datapath input register
*c*\ +2  credit counted, pair chosen, SRAM read addresses taken at the end of
         the cycle
*c*\ +3  primitives and pad in the issue register, SRAM read data captured at
         the end of the cycle
*c*\ +4  pair assembled in the drain's output register, through the segment
         select
*c*\ +5  pair at the slower phy's pins
=======  =====================================================================

A pair can be chosen in the cycle after it is written, so the shortest path
from the faster phy's pins to the slower phy's is 6 cycles.

The macro drives read data after the falling edge. It is captured by a
rising-edge register at the macro's read pins, because no negative-edge scan
flop is on the cell list, and the data has half a cycle to reach it. The macros
have typical-only timing models, so the figures on this path are estimates
(Design review, RM-7).

Arbitration pipeline
--------------------

The arbiters sit on a ring in the order A0, A1, A3, A2 and back to A0, which
follows their places in the floorplan. Arbiter A\ *g* is home to the token of
destination group *g*.

- Four tokens circulate, one hop a cycle, so each arbiter holds one token in
  each cycle. A token carries one bid, which is an 80-bit key {wait time,
  source SAS address} and the bid's source phy.
- The ring phase is a 2-bit count. At phase 0 each token is at its home. It
  starts a circle there with the home's best bid for its group, visits the
  other three arbiters at phases 1 to 3 and is decided at home on the next
  phase-0 edge. All four homes therefore decide on the same edge, once every
  four cycles.
- The home's best for a new circle cannot come from a group best registered
  before the edge, because that still holds the bid that the token brings back
  for its decision. The home registers its own group's bids and their pairwise
  order in the cycle before, drops every bid that leaves on the edge (the
  returning one, and any whose ``phy_ready`` falls), and starts the circle with
  the best of the rest. This costs a 4:1 select of about 100 bits ahead of the
  token register and no comparator.
- In each cycle an arbiter registers its group's best bid for the token due
  next. It compares the four keys pairwise in parallel (six comparators),
  because a two-level tree does not fit the cycle.
- At each hop the arbiter compares the passing bid with its group best and
  forwards the winner in the same cycle. The larger key wins and equal keys go
  to the lower phy number. This 80-bit compare and forward must fit one cycle,
  because a hop cannot take two without breaking the bound below.
- A pending OPEN bids in one token only. Its group is chosen in the cycle after
  capture (Interface, Normal operation) and kept until the OPEN is answered.
- Wait-time counters step only on the microsecond tick, on the edge before
  the one that registers a circle's first group best. The microsecond
  prescaler counts in steps of four cycles. All bids in a circle are therefore
  compared at one count.
- A counter at 8000h or above steps once every 1,000 ticks (Interface, Normal
  operation). The thousand counts from the OPEN's capture or from the tick
  that took its counter to 8000h, so each phy has a millisecond prescaler of
  its own, behind the counter's clock gate. Counting 0 to 999 takes 10 bits,
  so the sixteen prescalers add 160 registers. One shared prescaler would let
  a counter step up to 1 ms early.

Decisions
~~~~~~~~~

- At home the winner is taken on a phy of its eligible set in the home's group,
  as Interface, Normal operation gives. A partial block goes to the home's
  tracker (`Partial pathways`_).
- A home never accepts a winner whose source is in a connection or is accepted
  as a destination on the same edge. Accepting phy *d* as a destination
  cancels *d*'s own OPEN with RETRY, also when that OPEN was captured in the two
  cycles before the homes can see it.
- A winner that holds a claim on its former blocker (`Partial pathways`_) may
  be accepted on it while the blocker's own OPEN is outstanding, which that
  accept cancels with RETRY, or, when that OPEN loses pathway recovery on the
  same edge, with PATHWAY_BLOCKED. When the blocker's OPEN is itself accepted on the
  same edge, the claim's accept is answered RETRY.
- The rate-match buffers are shared between homes. The decisions of one edge
  claim them through a fixed-priority grant, lowest home first, and a loser is
  answered RETRY.
- The up to four decisions of an edge are broadcast to all arbiters and
  trackers in the next cycle. Each arbiter removes those sources from its
  group bests and its token, and each tracker drops entries that name them,
  before it compares or times again. The sources of the returning tokens, phys
  whose ``phy_ready`` falls and phys taken on a claim are left out of the group
  bests registered on the decision edge itself. These are the pipeline's only
  bypasses.
- A request released from a tracker on a decision edge is not in the group
  bests registered on that edge, so for two of the four tokens it enters the
  circle after next (Interface, Partial pathways).

Uncontended OPEN
~~~~~~~~~~~~~~~~

An OPEN is uncontended when no other OPEN is pending for its destination group
and its eligible set holds an idle phy. Counted in rising edges after the one
that captures it:

=========  ==============================================================
Edge       Step
=========  ==============================================================
0          OPEN captured in the input register, ingress checks
1          group best for the token due next registered at the source's arbiter
2 to 5     bid enters its token (waits 0 to 3 edges for the token)
3 to 9     decided at the token's home, 1 to 4 hops after entry
4 to 10    status in the output register at the source's pins
5 to 11    first edge that samples ``phy_open_status_valid`` high
=========  ==============================================================

With ring positions A0 = 0, A1 = 1, A3 = 2 and A2 = 3, a bid entering at
position *q* for home position *h* is decided 4 − ((*q* − *h*) mod 4) hops later,
so a bid entering at the home itself takes all four. The bench's
``open_cycles`` is the last row, and its worst case is 11 edges against the
bound of 12. With one edge of slack, no stage may be added to this pipeline
without taking one out.

Bids from one group's phys for one destination group, captured on one edge,
meet in one circle. A bid captured at edge *e* joins the circle whose visit to
its arbiter falls at edge *e*\ +2 or later. Bids from different groups meet when they join the same
circle of their destination group's token.

Partial pathways
----------------

Each arbiter has a tracker for blocks on its own group's phys. An entry holds
the blocked phy, the blocking phy, the blocked request's pathway blocked count
and a partial pathway timer in microseconds.

- An entry is made at home when the winner's eligible phys in the group are all
  busy and at least one has an OPEN outstanding. The blocker is the
  lowest-numbered such phy. A request has at most one entry.
- While the entry stands, the blocked phy is masked from all group bests. Its
  OPEN stays pending and keeps its token group.
- The entry is released on the first decision edge after the blocker's OPEN
  is answered or voided. A flag in the entry keeps that end from being missed
  between edges. The blocked request then bids again, in the next circle or
  the one after (Decisions). An entry whose blocked request is voided or
  answered is freed at once.
- A released request claims its former blocker until it is decided. Each phy
  holds a claim valid bit and the blocker's 2-bit slot, 48 registers over the
  sixteen phys. Two bits suffice because the blocker lies in the group that
  the request bids for, which is kept from capture. Each home selects the
  claim of the incoming token's source (a 16:1 select of 3 bits) and offers
  the slot's phy as destination when no eligible phy of its group is idle and
  that phy is not in a connection. Without the claim, a blocker that raises
  its next OPEN in the cycle after its status is outstanding again when the
  released request is decided, and blocks it with a new entry and a new
  deadline every time.
- Timers count on the microsecond tick. At ``PP_TIMEOUT`` the entry ends in
  pathway recovery at the next decision edge, compared as Interface, Partial
  pathways gives.
- A full tracker answers the winner RETRY.

The depth decides how many blocked requests wait and how many are answered
RETRY. It does not change the stream throughput.

Clocking
--------

- ``clk`` carries ``core_clk`` (12.5 ns) and ``s_axi_aclk`` carries ``axi_clk``
  (25 ns). Both come from one source, and each ``axi_clk`` rising edge is also
  a ``core_clk`` rising edge.
- The AXI slave runs on ``axi_clk``. It holds one whole access for one
  ``axi_clk`` cycle as a request with its address, data and strobes. The
  register file on ``core_clk`` applies it at the core edge inside that cycle
  and answers with an acknowledge, which the slave samples at its next edge.
- These are timed synchronous paths with no synchronizers and no exceptions.
  Paths between the clocks are timed at the nearest edge pair, one core period.
- We budget about 100 hold cells on the crossing.
- Wide register banks that load only on an event, such as the AXI access and
  the SRAM read capture, sit behind clock gates.
- In the ``shift`` mode both clocks run at 50 ns.

Clock trees
~~~~~~~~~~~

Both clocks come from one source outside the block, so chip integration has
to balance the whole insertion delay of each tree. With the 5% derates every
nanosecond of clock path that launch and capture do not share costs about
0.1 ns of setup and of hold. Port paths share nothing with the outside, and
their budgets count from the mean arrival, so they move with the whole tree.
We therefore want the shallowest tree that meets the skew bound, with as few
cells as that allows, since the trees draw about a tenth of the workload
power (Runs, 034).

Releases 1.0 and 2.0 used the tree builder's own tree, 12 to 17 levels from
the pin. In release 2.0 it reached the core registers 6.00 ns after the pin
at the slow corner on sign-off's extraction, with 0.90 ns of skew (Runs, 032).
Its top is a binary tree of clkbuf_8 that reaches its third level 2.35 ns
after the pin, and it grows three to five levels under a gate of 60 to 160
registers. Release 3.0 builds the top and the gated branches itself and
leaves the builder the local trees (Runs, 035).

Sinks
^^^^^

- ``clk`` enters the north edge at x = 1,843 um, between phys 3 and 4. The
  core clock has 2,205 sinks there: 1,971 registers, 16 SRAM clock pins and
  218 clock gates, which hold the other 8,496 registers (81%).
- The gates hold 4 x 14, 64 x 16, 16 x 24, 8 x 32, 64 x 33, 36 x 66, 8 x 68,
  16 x 89 (OPEN ingress captures) and 2 x 160 (pass-through stages)
  registers. An ingress gate's registers spread over up to 680 um of its
  band.
- The farthest register is the second pass-through stage at the west end of
  the south band, 2.87 mm from the pin (Manhattan). The mean register is
  1.26 mm away.
- ``s_axi_aclk`` enters at the top of the west edge and has 68 registers at
  the west end of the north band, 61 of them behind two gates.

Structure
^^^^^^^^^

``flow/clock_top.tcl`` finds every sink by query and places every cell from
the sinks' positions, with no coordinate of this layout in it.

1. Gates. Each clock gate moves to the centroid of its registers, becomes
   sdlclkp_4 and drives leaves of at most 30 registers within 400 um, each a
   clkbuf_8 at its group's centroid. The groups come from halving the
   registers across their wider spread.
2. Taps. The 2,205 sinks are halved the same way into groups of at most 70,
   which gives 32 groups over the channel, both bands, RMB1's column and the
   SRAM field. Each group gets a clkbuf_8 tap at its centroid, and the tree
   builder grows one tree from each tap, at a slew aim of 180 ps at the slow
   corner.
3. Trunk. A clkbuf_8 beside the pin drives the trunk. The taps are split in
   four by two halvings across their wider spread, and each part gets a
   branch cell at the point of its taps' box nearest to the cell that feeds
   it, so every tap is reached along a shortest path. Wires longer than
   600 um get repeaters. Trunk cells are clkinv_8, with one more inverter at a
   tap whose path inverts an odd number of times. The result has 27 trunk
   cells and 32 taps.
4. Leaf splits and gate drivers. After the builder, a leaf whose output slew
   exceeds 0.14 ns at the slow corner on the placement estimate is halved,
   the second half on a new leaf, until none is. Sign-off holds register
   clock pins to 150 ps at the typical corner, where a clkbuf_8 reaches that
   at about 75 fF, and leaves of 30 registers over their spread gave up to
   341 ps (Runs, 035). A gate whose output slew then exceeds 0.4 ns gets a
   clkbuf_8 beside it. Without those drivers five gates drove 336 to 449 fF,
   over sdlclkp_4's 334 fF, and 57 registers saw over 1.5 ns of slew at the
   slow corner.
5. Balance (``flow/clock_balance.tcl``). The builder balances nothing across
   the taps. The script times the whole tree on the placement estimate,
   takes a target 0.1 ns before the latest register, and puts clkbuf_2 delay
   stages in front of every tree cell whose registers all come earlier than
   the target by a stage or more. Each stage goes as high in the tree as the
   registers below it allow, so one stage serves a whole branch. Three rounds,
   counted at 0.25, 0.2 and 0.2 ns a stage, correct what the stages really
   add (1,053 stages).
6. AXI. The builder grows the AXI tree alone from the port, with the same
   gate leaves and drivers. A chain of clkbuf_2 beside the pin then brings
   its mean arrival to the core tree's, and the trim sets it again on
   extraction (Clock trim).
7. Scan chains. The chains were stitched by place before the tree existed.
   Once it stands, each chain is stitched again through the same flops,
   grouped by the net that clocks them, so that most scan hops stay under one
   leaf. Scan inputs with hold buffers fell from 1,368 to 296.

Cells on clock nets are clkbuf and clkinv of drive 2 to 8 and the clock
gates, as the requirements allow. The cell audit walks both trees from their
ports after every stage.

The router's own placement estimate prices a long clock wire by the layers
it expects to use, and read the designed tree's skew as 0.46 ns where the
extraction after routing gave 1.19 ns. The balance therefore times the tree
on gcell centres and the platform's wire values, as OpenROAD estimates, which
agreed with that extraction within 0.1 ns (Runs, 035).

Delays
^^^^^^

The slow corner's Liberty gives the stage delays below, at 0.22 ns of input
slew and 0.215 fF a micrometre of wire.

==================  ==========================  =========
Cell                Load                        Delay
==================  ==========================  =========
clkbuf_8            600 um and one input        0.48 ns
clkinv_8            600 um and one input        0.33 ns
clkbuf_2            one clock cell input        0.17 ns
==================  ==========================  =========

A trunk of clkbuf_8 takes about 0.85 ns a millimetre and one of clkinv_8
about 0.55. The builder's own top took 1.6 ns a millimetre to its third
level, with a branch cell every 0.5 mm.

Before the balance the designed tree reaches its registers 2.3 to 5.6 ns
after the pin at the slow corner on the placement estimate. The latest are
OPEN ingress captures, whose gates drive four leaves along a band, and the
earliest are ungated registers under the taps nearest the pin. The balance
lifts the early ones with up to eleven stages ahead of the trunk's first
branch toward them.

Goals
^^^^^

On sign-off's extraction (``make clock-figures``): mean insertion delay of
``core_clk`` at most 5.2 ns and skew over all core registers at most 0.70 ns
at ss_100C_1v60, with the levels from the pin reported; the AXI less core
mean at the crossing registers within 0.2 ns and port registers within
0.35 ns of their tree's mean at both corners; sign-off's clock slew limit.
Hold buffers at most 4.0% of cell area (``make hold-area``), clock tree power
at most 13.0 mW (``make power-breakdown``) and workload power at most
140.0 mW (sign-off), with setup at least +0.25 ns at ss_100C_1v60 and hold
at least +0.10 ns at ff_n40C_1v95.

``make tree-figures`` reports the tree stage's insertion delays, skew,
levels, hold cells and clock power on OpenROAD's placement estimate, and
routing starts only when they show the skew that the goals need (0.33 ns on
release 3.0's tree stage).

Power
^^^^^

Release 2.0's workload power is 143.61 mW at the typical corner (Runs, 034).
The SRAMs take 64.55 mW and other logic 49.27 mW, neither of which the tree
changes. The clock tree takes 15.24 mW (14.52 mW in 2,215 buffers and
0.72 mW in 220 gates), the register clock pins 12.82 mW and the hold buffers
1.66 mW.

- Most of a tree cell's power is the switching of the net it drives. The
  leaf nets at the registers are about the same in any tree, so what a
  designed tree saves is cells and wire above the leaves. Release 2.0's tree
  has 2,379 cells at the tree stage and 14.61 mW on ``make tree-figures``.
  Release 3.0's first candidate had 2,060 and 13.84 mW, but the leaves and
  gate drivers that sign-off's slew limit needs took the final tree to
  3,686 cells and 16.53 mW (Runs, 035).
- The balance stages and the gates made sdlclkp_4 cost back part of that:
  1.02 mW and 0.6 mW more in the gates on the second routed attempt.
- Hold buffers at 3.7% of cell area instead of 5.0% saved 0.24 mW on that
  candidate.
- The 140.0 mW goal needs 3.6 mW. Neither the SRAMs nor the register clock
  pins move with the tree, since a flop's clock pin energy is flat in its
  input slew. Release 3.0 draws 147.43 mW, and the goal stays open (Runs,
  035 and 039).

Clock trim
~~~~~~~~~~

In release 1.0 the two means were matched on the builder's placement
estimate only, and on sign-off's extraction the AXI registers came 1.03 ns
early at the slow corner and 0.32 ns at the fast one (Runs, 030). Most of
that is the chain's last clkbuf_2, which drives the long wire to the AXI
tree's root. The estimate gives that stage 0.97 ns at the slow corner and the
extraction 0.57 ns. Single branches of the core tree are misjudged by up to
0.3 ns as well, so a port register at the end of a short branch came 0.44 ns
ahead of the mean.

Release 2.0 keeps the match on the estimate at the tree stage and trims the
trees on extraction after detailed routing (``flow/clock_trim.tcl``):

1. The routed layout is written as DEF, filled as the finishing stage fills
   it, and extracted at both corners with the kit's rules and cut
   resistances, as at sign-off. The router's own extraction gave the chain's
   long wire 15% more capacitance, so this step runs in the open timer.
2. The crossing registers are those at either end of a path between the two
   clocks (48 AXI and 2,388 core registers). The chain gets the number of
   clkbuf_2 stages that brings the mean AXI and core arrivals at these
   registers closest at both corners, and a change must gain 10 ps.
3. Port registers more than 0.30 ns ahead of the core mean at the slow corner
   get a clock buffer in front of their clock pins, one for the early
   registers of each leaf, of the leaf buffer's own size, which the tree
   builder chose for that load. A clkbuf_2 on 15 registers gave 272 ps of
   clock slew at the typical corner, over the 150 ps limit (Runs, 030). A
   buffer with a single load adds only about 0.19 ns, so such a register may
   need a second round.
4. Only the new buffers are legalized, with every other cell locked, and the
   nets that reach them are routed again. The rounds repeat until one finds
   nothing to correct, three at most.
5. Setup and hold are repaired once on the last round's extraction, aiming
   at +0.3 ns of setup and +0.14 ns of hold, with the approved cells only and
   without pin swaps, buffer removal, cell moves or changes to the clock
   tree. Hold is padded only where it misses, because padding every end near
   the margin took 3,350 buffers for 41 ends (Runs, 030).

On release 2.0's routed layout the trim took three rounds of changes. The
chain grew from the tree stage's 14 stages to 20, 492 port registers on 50
leaves got a delay buffer (454 on 43 in the first round, 37 on 6 in the
second, 1 in the third), and the repair added 1 hold buffer and upsized 4
cells. Sign-off's extraction then gives -0.04 ns of phase at the slow corner
and +0.03 ns at the fast one, and the port registers lie within 0.30 ns of
the core mean (Runs, 032). The builder's tree on release 2.0's placement is
deeper than release 1.0's, with a mean of 5.95 ns at the slow corner against
5.40 ns, and most of the early port registers are pass-through stages behind
their clock gates.

On release 3.0's designed tree the AXI chain started at 6 stages and the
AXI registers came 1.17 ns early at the slow corner on extraction. The trim
added 8 stages and took one off again, no port register needed a delay
buffer, and the repair changed 450 cells. Sign-off's extraction then gives
+0.007 ns of phase at the slow corner and +0.006 ns at the fast one (Runs,
037).

The bounds of the trim leave room for the 10 to 20 ps by which the flow's
measure and sign-off's differ. ``make clock-figures`` reads the same figures
from the whole sign-off's extraction and fails above 0.2 ns of phase or
0.35 ns between a port register and its tree's mean.

Slew repair
~~~~~~~~~~~

The repairs on the global routes keep slew and load with a 30% margin, and
the antenna repair adds buffers next to far loads afterwards. On release
3.0's first routed layout three data wires of 690 to 990 um, each driven by a
buf_12 or inv_12 and carrying about 0.5 pF, reached 1.57 to 1.64 ns at the
slow corner on sign-off's extraction, over the limit of 1.5 ns. The router's
own extraction gives them 1.25 to 1.30 ns (Runs, 037 and 039).

Detailed routing therefore ends with a slew repair (``flow/route_slew.tcl``):

1. The layout is measured as the clock trim measures it (DEF, fill, the
   kit's slow-corner rules and cut resistances, the open timer), and every
   pin over 1.40 ns is listed. SRAM pins keep their own limit and are left
   out.
2. Each data net with a listed pin gets a buf_8 halfway between its driver
   and the centre of its loads. Only the repeaters are legalized, and the
   nets on both sides of each are routed again.
3. The layout is measured again, for two rounds at most, and what is still
   over the aim is reported.

A repeater on a clock net would move the tree's arrivals by a stage, so
clock nets get a pass of their own before the clock trim. A net over the aim
that a gate driver drives gets a copy of the driver beside the far half of
its loads, and the trim and its hold repair then see the tree as it stays.
The pass after the trim only reports clock nets. On release 4.0 the gated
clock of group 3's rate-match buffer, a clkbuf_8 feeding 47 leaves and
balance stages, reached 2.018 ns at the slow corner and one split took it
under the aim. Split after the trim instead, it left hold at the fast corner
at +0.035 ns (Runs, 042).

Setup sizing
~~~~~~~~~~~~

The setup repair after global routing works on the router's estimate, with
input and output budgets counted from the reference registers that the tree
stage chose. Sign-off chooses them again on its own extraction. On release
4.0's first layouts its reference arrived 0.12 ns later than the router's, and
the paths from the ``phy_close`` ports to the transmit clock gates kept only
0.19 to 0.23 ns against the 0.25 ns margin. Raising the repair's margin to
0.35 ns did not reach them (Runs, 042).

After the slew repair, detailed routing therefore ends with a setup sizing
(``flow/route_setup.tcl``):

1. The layout is measured as for the slew repair, with the port budgets set
   again from the constraints on that extraction, and every path under
   0.32 ns is listed. A net whose wire delay on such a path exceeds 0.30 ns
   is listed for a repeater, and a cell whose own delay exceeds 0.30 ns for
   sizing.
2. Each listed net gets a repeater as in the slew repair. Each listed cell
   takes the next drive strength of its own function that the cell list
   allows. Registers, clock cells, hold buffers, port buffers and cells that
   the flow keeps are left alone. Only the new and sized cells are legalized,
   and their nets are routed again.
3. The layout is measured again, for two rounds at most, and what is still
   under the aim is reported.

Resets and the sequencer
------------------------

The behavior at the pins is given in Interface, Resets.

- ``rst_n`` passes a two-flop synchronizer. Its raw value reaches nothing else.
- The synchronized request drives a sequencer. A flop on ``core_clk`` takes it
  at every edge, and it is the only reader of the synchronizer output. A
  second flop holds its value one cycle longer, and every consumer takes
  their OR. It drops ``phy_ready`` on every phy at
  the next edge and stops the AXI slave from starting accesses. A sequencer
  flop on ``axi_clk`` takes the OR at the next ``axi_clk`` edge, and the core
  logic is in reset from the core edge after it.
- The synchronizer output falls asynchronously, and after a short ``rst_n``
  pulse its fall can reach the first flop just too late for an edge, so that
  flop may be high for one cycle only. Held for two cycles, the request spans
  an ``axi_clk`` edge in every case. The ``phy_ready`` flops see the fall only
  through the sequencer's flops, so they all fall at one edge.
- On release the core logic leaves reset at the core edge after the
  ``axi_clk`` edge that takes the request low, and ``phy_ready`` rises one
  edge later. The slave may start an access at that ``axi_clk`` edge, since
  the access reaches the register file two core edges later.
- A request that finds the core in reset gets no acknowledge, and the slave
  ends the access with SLVERR.
- ``s_axi_aresetn`` resets the slave alone. A request handed to the core is
  always seen by a core edge before the next ``axi_clk`` edge can clear it, so
  an access is applied whole or not at all.
- The pass-through stages have no reset, so neither reset interrupts the bus.
- Logic resets synchronously. Every scan flop is then a 4-input sdfxtp,
  because the scan flops with asynchronous reset have five inputs and are off
  the cell list.

Test
----

- Full scan with eight chains. Each chain holds flops of one clock domain only
  (seven on ``core_clk`` and one on ``axi_clk``), so no lockup latch is needed.
- In the ``shift`` mode ``scan_en`` and ``test_mode`` are high.
- Clock gates are sdlclkp cells behind a wrapper, with ``scan_en`` on the test
  enable, so they pass the clock during shift.
- The synchronizer flops are outside the chains. ``test_mode`` bypasses them so
  that the core reset is driven from ``rst_n``.
- The SRAMs are outside the chains, and the read capture registers are in them.
- Flops are replaced by scan flops after the floorplan and stitched by location
  after the first global placement. Chain lengths come from that run.
- Each chain ends in an AND gate with ``scan_en``, so that ``scan_out`` stays
  low in functional mode as the RTL has it. The gate is placed at the point of
  the core nearest its ``scan_out`` pin, on whichever edge that pin is, and the
  floorplan check fails a gate more than 50 um from its pin.

Cell list
---------

A project script builds the approved list from the installed sky130_fd_sc_hd
Liberty at build time and writes the don't-use lists for synthesis and the
layout. It removes:

- every cell with five or more signal inputs, sequential cells included
- the 4-input muxes
- drive strengths below 1 and the low-power variants
- the dlymetal6s and clkdlybuf4s delay families (dlygate4sd stays)
- on clock nets, all cells but clkbuf and clkinv of drive 2, 4 and 8 and
  sdlclkp

Tap, fill and decap cells stay. The same script audits the synthesized, placed
and routed netlists and fails on any instance outside the list.

Floorplan
---------

Outline
~~~~~~~

The die is a 3:2 rectangle sized for 45% utilization at the floorplan,
counting cells, taps and macros.

===========  =============================================  ==========
Item         Basis                                          Area (um2)
===========  =============================================  ==========
Cells        synthesis at depth 4, 53,399 cells             483,975
Scan         10,423 flops swapped from dfxtp to sdfxtp      65,206
Ties         added by the fanout repair                     252
Taps         42,387 tapvpwrvgnd_1 as the tap script places  53,035
SRAMs        8 at 479.78 x 397.5 um                         1,525,700
Total                                                       2,128,169
Core at 45%                                                 4,729,169
===========  =============================================  ==========

- The core is inset about 10 um from the die on each side, for pin access and
  the ends of the power straps.
- A 3:2 die of 2,691 x 1,794 um gives a core of 5,806 sites by 651 rows,
  4,729,168 um2, once it is snapped to the site and row grid. The floorplan
  then holds 45.00% (Runs, 008).
- This is the outline of the frozen RTL (see Status).

SRAM field
~~~~~~~~~~

An SRAM has its stream pins on the horizontal edges (writes on the south edge
in R0, reads on the north, and ``addr1[4:7]`` on the write edge) and 13 address
and select pins on the vertical edges. Metal 1 to 4 are blocked over it, so
each SRAM needs routing room on all four sides.

- On the west side RMB0, RMB3 and RMB2 are pairs side by side in three rows,
  top to bottom, with 40 um between the SRAMs of a pair. That gap carries
  only control pins and is kept free of cells.
- On the east side RMB1 is a column of two SRAMs centred on the core's
  height, with their write edges facing each other. Beside the top two rows it
  left a band of 210 um over it, where the horizontal wires of phys 5 to 7
  turn into the channel, and global routing overflowed most at its corner
  (Runs, 004).
- The pairs and the column are flush with the west and east core edges, so no
  short row without a tap is left beside them.
- The rows are at least 60 um apart and take 3 x 397.5 + 2 x 60 = 1,312.5 um
  of height. Each row's top edge is placed 1 um above a multiple of the
  6.9 um routing grid, to match the router's track pattern at the macro edges.
- Read edges face the north band (top row, R0 and MY) and the south band
  (bottom row, MX). The middle row (MX) reads down into the gap below it,
  toward its segment in the lower channel. The gaps between rows are soft
  keep-outs, so their tracks stay free for the stream pins.

North-south channel
~~~~~~~~~~~~~~~~~~~

The crossbar needs about 1,400 wires across any horizontal cut of the
channel: 536 north inputs going down, 536 south inputs going up, and the ring,
decisions and credits.

- Vertical tracks are met2 (0.46 um pitch, 2.17 a um) and met4 (0.92 um, 1.09
  a um). The met4 power straps (1.6 um every 55.2 um) take about three met4
  tracks in every 60, which leaves 1.03 a um. Together that is 3.2 tracks a
  um.
- We allow the through wires 45% of those tracks. The rest goes to the local
  wiring of the segments, arbiters and trackers placed in the channel, detours
  and congestion margin.
- The width needed is 1,400 / (3.2 x 0.45) = 970 um, so the channel must stay
  about 1,000 um wide at every height.
- The channel is 1,191 um between the west pairs and the east column on the
  frozen outline, a margin of about 220 um.
- Four SRAMs across one row would leave about 620 um, so no horizontal cut may
  meet more than three SRAMs.

The channel holds the four segments (0 and 1 at its top, 2 and 3 at its bottom),
the trackers and the arbiters, placed A0 top west, A1 top east, A3 bottom east
and A2 bottom west. The ring order follows from these places, with each hop
along one side of the channel.

Bands and pins
~~~~~~~~~~~~~~

The bands above and below the SRAM rows are 221 um and 227 um high on the
frozen outline, after the rows are snapped to the routing grid. Each band must stay at
least 200 um for the west-edge pins below, and the floorplan script checks
this after snapping.

- The north band holds the port registers of phys 0 to 7, with the AXI slave,
  the register file and RMB0's capture registers at its west end.
- The south band holds phys 8 to 15 likewise, with the second pass-through
  stage at its west end.
- The first pass-through stage sits beside the ``pt_in`` pins. The bus crosses
  the crossbar's vertical wires in the lower channel on the horizontal layers.

Pins use met2 and met4 on the north and south edges and met3 on the west and
east edges. A slot is two tracks wide unless noted.

=====  ==================================================  =====  ========  =====================  ====
Edge   Ports                                               Pins   Span      Slots                  Use
=====  ==================================================  =====  ========  =====================  ====
North  phys 0 to 7, clocks and test controls, scan inputs  2,075  1,609 um  1,749 met2 + 874 met4  79%
South  phys 8 to 15, scan outputs                          2,071  1,609 um  1,749 met2 + 874 met4  79%
West   ``s_axi_*``, AXI scan chain                         110    200 um    147 met3               75%
West   ``pt_out_*``                                        161    200 um    294 met3 (one track)   55%
East   ``pt_in_*``                                         161    219 um    161 met3               100%
=====  ==================================================  =====  ========  =====================  ====

- A phy has 258 pins. The phy pins span the channel and the east column
  (1,620 um) less a 5.5 um halo at each end. ``clk``, ``rst_n``, ``scan_en``
  and ``test_mode`` enter at the middle of the north edge, between phys 3 and
  4, so that their trees start at the center of the channel.
- The seven core chains run from ``scan_in`` pins on the north edge to
  ``scan_out`` pins on the south edge. The AXI chain stays with the register
  slave on the west edge.
- The west figures take each band at its 200 um minimum. Two-track met3 slots
  there are fewer than the 161 ``pt_out`` pins, so those use one-track
  spacing.
- ``pt_in`` sits at the south end of the east edge, level with ``pt_out``, so
  the bus runs straight along the south of the die. Its span is sized for
  two-track spacing.

Spare cells
~~~~~~~~~~~

A metal-only ECO after release can only rewire cells that are already in the
layout, so the block carries a small set of unused gates and flops. We aim at
about 1% of the synthesized cells and place one cluster of 24 cells beside
each of the 25 units where a late fix is most likely: the four arbiters, the
four trackers, the sixteen phys' port registers and the register file's read
mux with the AXI slave. That gives 600 spare cells (1.08% of 55,596) and 25
tie cells, about 5,440 um2 in all, or 0.1% of the core.

Release 1.0 had no cluster near the register file. Revision 1's register-map
fix therefore took a mux from the phy 0 cluster, 747 um of new wire and
seven masks (Revision 1). The register file's cluster was added in release
2.0 for that kind of fix.

=========  ===========  =====
Cell       Per cluster  Total
=========  ===========  =====
inv_2      3            75
buf_2      2            50
nand2_2    3            75
nor2_2     3            75
and2_2     1            25
or2_2      1            25
nand3_1    1            25
nor3_1     1            25
a21oi_2    2            50
o21ai_2    2            50
xor2_2     1            25
xnor2_2    1            25
mux2_2     1            25
sdfxtp_1   2            50
Total      24           600
=========  ===========  =====

- Most of the mix is two-input inverting gates, from which any small fix can
  be built. The and-or gates, the exclusive-or pair and the mux cover the
  usual compare, parity and select fixes in one cell each. The gates are at
  drive 2, so that a spare can drive a few loads across its cluster.
- The flops are sdfxtp_1, the cell of every functional register, so a
  register added by an ECO can also be stitched into a chain.
- The sites are found by query on the database after global placement. An
  arbiter's or a tracker's cluster goes at the median of that unit's cells,
  which puts A0 and A1 at the top of the channel, A2 and A3 at its bottom and
  the four trackers together below the north band. A phy's cluster goes at
  the median of its port registers inside its own band, phys 0 to 7 in the
  north band and 8 to 15 in the south band. Port registers are the flops that
  a phy pin meets through port buffers. The register file's cluster goes at
  the median of the read mux and the AXI slave's cells, where the read mux is
  the logic in the input cones of the slave's 32 read data registers. A
  register-map fix breaks a term of that mux and joins a register select or
  the read acknowledge, all of which lie there.
- The cells of a cluster are named ``spare_<unit>_<nn>`` and its tie cell
  ``spare_<unit>_tie`` (``spare_phy9_04``, ``spare_tracker2_tie``).
- Every input is tied low to the cluster's own conb_1, with the conb_1 padding
  that the flow uses elsewhere, and every output is left open.
- Gates and tie cells are dont_touch, so no repair sizes or removes them.
  The flops are not, because the tree builder stops on a dont_touch sink.
  Their D, SCD and SCE are tied low and their clock is on ``clk``, so the core
  tree takes them as ordinary sinks.
- Spare flops stay out of the scan chains. The floorplan and scan-shift checks
  leave out a flop named ``spare_*`` while its outputs are open, so a spare
  that an ECO puts to use is a chain fault until it is stitched.

The floorplan check counts the cells of every cluster by kind and fails a
cluster whose mix differs from the table, an input not tied to the cluster's
own tie cell (the flops' clock aside), an output that drives anything, a
cluster spread more than 60 um from its centre, and one more than 100 um from
the median of its unit, or outside the channel (arbiters and trackers) or its
phy's band. The register file's unit is the read mux and the AXI slave, found
as the flow finds them.

Power
~~~~~

- The grid has met4 straps (1.6 um every 55.2 um) and met5 straps (3.2 um
  every 54.4 um) across the core. They stay only where the IR check and the
  congestion map agree.
- The met5 straps reach the SRAMs' met4 ring pins, which join vccd1 and vssd1
  to VPWR and VGND.
- The block's power pins are on met5. Signals stay on met1 to met4.
- Static IR drop is checked at the typical corner (tt_025C_1v80), so the 3% per
  rail is 54 mV of 1.80 V on VPWR and on VGND. Each SRAM is taken at 5 mW.

Revision 1
----------

Revision 1 is the first metal-only ECO on release 1.0. It makes ``ID[31:24]``
read 01h, the layout revision (Interface, Map), and changes nothing else. The
RTL and bench changes are patches in ``eco/rev1/``, which make applies to a copy
of release 1.1's sources (commit a9b6a10) under ``build/rev1``. Main's sources
are release 2.0's since, so release 1.0 and release 1.1 are built from their
own commits (README, Releases).

In the netlist, read data bit 24 is an OR of two counter terms at the input of
its register, and the ID's select is one and4b output of the address decode.
One spare mux2_2 makes the change:

=====  ==========================================  ==============================
Pin    Net                                         Role
=====  ==========================================  ==============================
S      ``u_axi_slave._0169_`` (and4b_1)            ID select
A1     ``net5885`` (inv_4)                         read acknowledge, buffered
A0     ``u_axi_slave._0487_`` (nand4_1)            counter term of bit 24
X      ``eco_rev1_id_revision``                    to the OR's B input
=====  ==========================================  ==============================

With the ID selected the mux passes the acknowledge, and bit 24 reads
``ack_q``, as the patched read mux gives. Otherwise it passes the counter term,
which is low while the ID is selected. The ECO stage
(``make eco-layout ECO=rev1``) finds these nets by query rather than by name:
the select is the only net that reaches exactly the read data registers where
the ID reads 1, the acknowledge is the nearest net of the acknowledge
register's buffer tree with its polarity, and the broken term is the OR's input
with the nearer driver.

- The mux is ``spare_phy0_21``. No cluster lies near the register file and the
  AXI slave, and of the 24 spare mux2 cells the phy 0 cluster's is nearest in
  sum to the four nets, about 190 um north of the read mux.
- The stage first checks the digest of release 1.0's final DEF
  (``eco/rev1/base_def.sha256``) and stops on any other layout. It reads that
  DEF, rewires the mux, frees its three inputs from the cluster's tie net and
  destroys the wiring of the five touched nets. Every other net near the change
  is held as fixed wiring, so that the router can move nothing else, and the
  five nets are routed on li1 to met3 alone. Their wiring is then spliced into
  the edited layout, metal fill that the new wires would cross is removed (none
  was, Runs, 026), antennas are checked, and the final report and the GDS are
  written as for release 1.0.
- No cell is added, moved or resized. The five nets carried 608 um of wire and
  now carry 1,355 um, so the change adds 747 um (Runs, 026).
- The change uses seven masks: li1, mcon, met1, via, met2, via2 and met3. Via3,
  met4, via4 and met5 stay as release 1.0 drew them. The ID select and the
  counter term lie on li1 and met1 alone, but the acknowledge's only nets of
  its polarity near the spare are its inv_4 buffer's net, routed on met3, and
  an a31oi_1 output ahead of read data bit 0's buffer. That a31oi_1 drove the
  300 um to the spare with a 2.16 ns slew, against the 1.5 ns limit, when the
  change was tried on met2 and below. The buffer's net must be routed again,
  which takes met3 and via2 into the change.

A revision may set ``ECO_BRANCH`` instead. The stage then keeps the wiring of
a net that only gains a pin of the mux and routes just a branch to it, and it
may cut the broken term at one end and hand the rest of its wiring to the net
at the other. Revision 1 leaves it unset, and the stage still gives its final
DEF.

Two weaknesses of release 1.0 could not change in a metal-only revision.
Release 2.0, the next base layers, mends both:

- No spare cluster lay near the register file and the AXI slave, where
  register-map fixes land. Revision 1's 747 um of added wire was the measure
  of that gap. Release 2.0 has a cluster beside the read mux (Spare cells).
- The AXI tree arrived 1.05 ns ahead of the core tree at the slow corner on
  the extracted layout, because its root chain was matched on the placement
  estimate. Release 2.0 matches it on the extraction after routing (Clock
  trim).

Trial on release 2.0
~~~~~~~~~~~~~~~~~~~~

The same stage, driven by ``eco/trial/revision.mk``, makes ``ID[31:24]`` read
11h on release 2.0's final layout. It is not released. It may take only the
register file's cluster and the masks from li1 to met2, and must add under
250 um of wire. The trial is judged by sign-off's frozen, equiv, structure
and goals checks, with the design, bench and size checks whose figures the
goals read, and its layout, decks and timing groups
(``signoff/sas_ecm_trial.toml``, ``make eco-judge ECO=trial``).

- The select (``u_axi_slave._0032_``, 546 um) and the acknowledge
  (``net5732``, 986 um) run on met3 and met4 near the cluster, so both keep
  their wiring and take a branch on met2 and below. Rerouting them would have
  redrawn met3 and met4.
- Bit 24's term (``u_axi_slave._0509_``) runs 199 um from its driver to the
  OR, 272 um from the cluster. Breaking it at the OR, as revision 1 did, took
  659 um. The stage instead cuts it at its driver, which lies beside the
  cluster. The term's old wiring goes to the mux output's net and reaches the
  OR as before, and the driver is joined to the mux's A0 by 78 um of new
  wire.
- The mux is ``spare_regfile_21``. The change adds 235 um of wire on li1,
  mcon, met1, via and met2, and via2 to met5 stay as release 2.0 drew them
  (Runs, 031).

On release 3.0 the trial makes ``ID[31:24]`` read 21h with the same stage and
goal. The cluster's mux lands at (1276, 1526) um on release 3.0's placement,
478 um in sum from the nets it joins, and the change adds 441 um on li1 to
met2, so the stage stops at its wire check and the goal stays open (Runs,
036).

Verification
------------

The specification and a transaction-level reference model in SystemVerilog come
before the RTL. The self-checking testbench is written from the specification
by an author other than the RTL's and compares the ports against the model.
Its runs take under 40 s together.

===================  ==========================================================================
Run                  Checks
===================  ==========================================================================
``test=workload``    all sixteen ports streaming, ``FIGURE pairs_per_cycle``, activity for power
``test=latency``     uncontended OPENs over every source, destination group and ring phase,
                     ``FIGURE open_cycles``
``test=contention``  all sixteen phys requesting at once, key order, equal wait times across a
                     tick, saturated wait time, token group kept, OPEN captured 0 to 3 cycles
                     after its phy is accepted as a destination, a loser in the next round
``test=pathway``     blocked by an arbitrating phy, mutual OPENs, timeout and recovery, full
                     tracker, a timeout swept over its blocker's release, every tracker's
                     entries held by four blockers that end one at a time, a destination
                     enabled while its source waits, a request blocked again after release
``test=ratematch``   mixed rates with interleaved primitives and short frames, compared dword
                     for dword, two homes claiming one buffer on one edge, kept primitives
                     against withheld credits, odd data counts
``test=registers``   register map, counters, clears against counts, enables, a connected phy
                     disabled with ``phy_break`` to its partner, whose later pairs count in
                     ``PHY_DROPS``
``test=crossing``    OPENs captured around an accept on the same phy, decisions meeting a
                     falling ``phy_ready``, closes 20 cycles apart, direct and rate-matched
``test=saturate``    pairs without a connection and OPENs answered REJECT until
                     ``PHY_DROPS`` and the upper half of ``PHY_OPENS`` saturate
``test=core_reset``  core reset alone in mid-traffic, an OPEN and an AXI access in the first
                     cycle after
``test=axi_reset``   register interface reset alone in mid-traffic, an access in the first
                     cycle after
``test=random``      seeded random traffic against the model
===================  ==========================================================================

``make model`` runs two Murphi models, outside CI, at the smallest size at which
requests collide:

- The connection protocol model (OPEN, status, connection, close, pathway
  recovery), in which an unexpected message is an error. It checks that no phy
  is granted twice, each OPEN is answered once and nothing deadlocks.
- The ring and grant pipeline model, cycle by cycle, with the real phases, the
  ingress register, the tokens, group bests and trackers, and only the bypasses
  above. It checks that a home starts each circle with the best of its group's
  bids that stay over the decision edge (Design review, SR-5), that no token or
  group best carries a bid that has left, and that a request released from a
  tracker bids in the round that Interface, Partial pathways gives.

The models leave out stream data, credits, counter values and the claim of
a released request on its former blocker. Each counterexample they find
becomes a bench case.

The bench has known gaps:

- A fall of one phy's ``phy_ready`` exactly on a decision edge or a status
  edge is never produced. A ``PHY_ENABLE`` write is applied at the ``clk`` edge
  after an ``s_axi_aclk`` edge, and the ring phase counts from a reset release
  that is also taken at an ``s_axi_aclk`` edge, so such a fall always lands one
  edge off. Only a core reset drops ``phy_ready`` on any edge, and then on
  every phy at once. No legal stimulus at the ports reaches the case.
- Buffer room is counted from the pins, later than the RTL sees it, so a
  design that frees room earlier could be failed wrongly.
- A random run gives one or two ``phy_break`` pulses, so that output rests on
  the directed cases. Disabling a connected phy every 300 cycles gave 30 to 39
  pulses a run, but also OPENs outstanding across a re-enable, which the model
  then judged wrongly, because it fixed the eligible set at capture (Runs,
  019). The model now counts a phy enabled since capture among the choices
  (Runs, 023 and 024), and the denser disabling has not been tried again.
- The lower half of ``PHY_OPENS`` is never taken to saturation. That needs
  65,535 ACCEPTs of one phy at about ten cycles each (a status up to 11 edges
  after capture, a close from both phys, and the next OPEN in the cycle after),
  so about 655,000 cycles. The saturation run covers 197,000 cycles in about
  18 s (Runs, 019), so this alone would take about a minute, against a budget
  of 40 s for all twelve runs.

The project's own scripts cover the scan shift through every chain, a
four-state reset simulation, the cell-list audit, hold buffer area (under 8% of
cell area), utilization, pin sides, keep-outs, macro orientation, chains, chain
ends, spare cells and routing layers.

Status
------

The RTL is frozen at tracker depth 4, with the outline above: a die of
2,691 x 1,794 um (4,827,654 um2) and a core of 4,729,168 um2 at 45.00%
starting utilization. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Three changes followed the freeze: the buffer's outputs at a connection's end
(a failing bench run), ``phy_break`` (Design review, SR-3) and the circle start
(SR-5). They add 2,308 cells and 56 registers, 1,704 of the cells in the four
arbiters, for 55,641 cells and 10,485 registers (Runs, 014). The units table
above keeps the figures of the first synthesis. The outline is unchanged, and
the floorplan holds 45.36%.

Release 2.0 changes the RTL in one place only, the layout revision of
``ID[31:24]`` (10h). Synthesis counts 55,596 cells and 10,485 registers. The
outline, pins and power grid are release 1.0's.

Release 3.0 again changes only the layout revision (20h), and synthesis counts
55,700 cells by sign-off's count. Its layout differs in the clock tree
(Clock trees) and in the scan chains' order, which follows the tree. The
outline, pins, SRAM places and power grid are release 2.0's.

Release 4.0 reads 30h in ``ID[31:24]`` and changes the RTL in three more
places: the reset sequencer holds its request for two cycles (Resets and the
sequencer), the wait-time counters count milliseconds from 8000h (Arbitration
pipeline), and a request released from a tracker claims its former blocker
(Partial pathways). These add 209 registers: 160 in the millisecond
prescalers, 48 in the claims and one in the sequencer.

Synthesis of release 4.0 counts 58,852 cells, 10,694 of them registers, and
sign-off counts 58,844 (Runs, 042 and 043). The flow adds the setup sizing (Setup
sizing) and the clock-net pass of the slew repair (Slew repair). The
outline, pins, SRAM places and power grid settings are release 3.0's.
