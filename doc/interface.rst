Interface
=========

sas_ecm is the switching core of a 16-phy SAS expander. Each phy's link layer
hands it OPEN requests and a stream of dword pairs, and the block decides the
requests, switches the streams between connected phys and returns credits.
This note gives what is seen at the ports and registers, in enough detail to
verify the block from.

Conventions
-----------

- Every port except ``s_axi_*`` is sampled and driven on the rising edge of
  ``clk``. The AXI4-Lite ports are on ``s_axi_aclk``.
- Per-phy buses are packed with phy 0 in the low bits. Phy *p* owns bits
  ``[W*p +: W]`` of a bus of field width *W*.
- Phys form four groups of four: group *g* holds phys 4g to 4g+3.
- "Cycle *t*" is the ``clk`` period that ends with rising edge *t*. A signal
  "in cycle *t*" is the value sampled at edge *t*.
- A pulse is one cycle high.
- Outputs that carry data beside a valid (``phy_tx_data``,
  ``phy_open_status``, ``phy_conn_source``, ``phy_conn_rate``,
  ``pt_out_data``) change only in a cycle in which their valid is high and
  otherwise hold their last value. Before their first valid they are unknown.
  A core reset may also change the ``phy_*`` ones, and after it they are
  unknown until their next valid.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ==========================================================
Port              Dir  Width  Description
================  ===  =====  ==========================================================
clk               in   1      core clock, 80 MHz (12.5 ns)
rst_n             in   1      core reset, active low, asynchronous assertion
s_axi_aclk        in   1      register clock, 40 MHz, rising edge on every other ``clk`` rising edge
s_axi_aresetn     in   1      register interface reset, active low, synchronous to ``s_axi_aclk``
scan_en           in   1      scan shift enable
test_mode         in   1      test mode, bypasses the reset synchronizer
scan_in           in   8      scan chain inputs
scan_out          out  8      scan chain outputs (low in the RTL; chains are stitched in the layout)
================  ===  =====  ==========================================================

Phy ports
~~~~~~~~~

=======================  ===  ======  =======================================================
Port                     Dir  Width   Description
=======================  ===  ======  =======================================================
phy_ready                out  16      the block takes OPENs, pairs, credits and closes from the phy
phy_link_rate            in   16x2    negotiated link rate (see `Rates`_)
phy_rx_valid             in   16      a dword pair is on ``phy_rx_data``
phy_rx_data              in   16x66   ``{K1, K0, dword1, dword0}``
phy_rx_credit            out  16      one pulse returns one receive credit to the phy
phy_tx_valid             out  16      a dword pair is on ``phy_tx_data``
phy_tx_data              out  16x66   ``{K1, K0, dword1, dword0}``
phy_tx_credit            in   16      one pulse grants the block one transmit credit
phy_open_valid           in   16      OPEN request, a pulse
phy_open_dest            in   16x16   destination phy set, bit *d* for phy *d*
phy_open_rate            in   16x2    connection rate
phy_open_awt             in   16x16   arbitration wait time, in microseconds from 0000h to 7FFFh
                                      and in milliseconds from 32,768 us at 8000h (8001h is
                                      32,768 us + 1 ms, FFFFh is 32,767 ms + 32,768 us)
phy_open_pbc             in   16x8    pathway blocked count
phy_open_sas_addr        in   16x64   source SAS address
phy_open_status_valid    out  16      status of the phy's OPEN, a pulse
phy_open_status          out  16x3    see `Status codes`_
phy_conn_valid           out  16      a connection was opened with this phy as destination, a pulse
phy_conn_source          out  16x4    the connection's source phy
phy_conn_rate            out  16x2    the connection's rate
phy_close                in   16      the phy's link layer has closed or broken its connection, a pulse
phy_break                out  16      the phy's partner was lost; the link layer must break the connection, a pulse
=======================  ===  ======  =======================================================

The OPEN fields are sampled in the cycle of ``phy_open_valid``. ``phy_link_rate``
must stay constant while the phy has an OPEN outstanding or is in a connection.

Pass-through bus
~~~~~~~~~~~~~~~~

============  ===  =====  ===============================================
Port          Dir  Width  Description
============  ===  =====  ===============================================
pt_in_valid   in   1      east edge
pt_in_data    in   160    east edge
pt_out_valid  out  1      west edge, ``pt_in_valid`` two cycles later
pt_out_data   out  160    west edge, ``pt_in_data`` two cycles later
============  ===  =====  ===============================================

``pt_out_valid`` in cycle *t*+2 equals ``pt_in_valid`` in cycle *t*, in every
cycle, and ``pt_out_data`` in cycle *t*+2 equals ``pt_in_data`` of cycle *t*
whenever ``pt_in_valid`` was high in cycle *t*. The bus has no reset. Neither
reset interrupts it.

Register interface
~~~~~~~~~~~~~~~~~~

An AXI4-Lite slave with a 12-bit byte address and 32-bit data: ``s_axi_awaddr``
[11:0], ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata`` [31:0],
``s_axi_wstrb`` [3:0], ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp`` [1:0],
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr`` [11:0], ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata`` [31:0], ``s_axi_rresp`` [1:0],
``s_axi_rvalid``, ``s_axi_rready``. There are no protection ports.

Rates
-----

``phy_link_rate`` and ``phy_open_rate`` use one code:

====  ================
Code  Rate
====  ================
0     1.5 Gb/s
1     3 Gb/s
2     6 Gb/s
3     reserved
====  ================

Status codes
------------

====  ===============  ===============================================================
Code  Name             Meaning
====  ===============  ===============================================================
0     ACCEPT           the connection is open; the source may send
1     RETRY            no path now; the link layer may try again
2     PATHWAY_BLOCKED  pathway recovery ended the request
3     REJECT           the request can never succeed as given
====  ===============  ===============================================================

Codes 4 to 7 are never given.

OPEN requests
-------------

Normal operation
~~~~~~~~~~~~~~~~

A phy with ``phy_ready`` high raises ``phy_open_valid`` for one cycle. It must
not raise another until the cycle after its status, and the block ignores an
OPEN raised while one is outstanding (no status is given for it). The block
answers each OPEN with exactly one status pulse, unless ``phy_ready`` of the
source falls first, in which case no status is owed.

On capture the request is checked. With *s* the source, the eligible set is the
destination set less *s*, less every phy whose enable bit is clear, and less
every phy whose link rate code is below the connection rate. The request is
answered REJECT, without arbitration, when the connection rate is 3 or above the
source's own link rate, or when the eligible set is empty. It is answered RETRY
without arbitration when *s* is in a connection, whatever the request holds,
and also when it is raised in the cycle of *s*'s second close. Such answers
come two cycles after the OPEN.

Otherwise the request arbitrates. It bids for exactly one destination group,
chosen in the cycle after capture and kept until it is answered: the
lowest-numbered group of the eligible set that holds an idle phy, or the
lowest-numbered group of the set if none is idle. A phy is idle when its
``phy_ready`` is high and it has neither a connection nor an OPEN outstanding.

Each phy has a wait-time counter. It is loaded from ``phy_open_awt`` at capture
and counts in the same format while the request is outstanding. Below 8000h it
adds 1 every microsecond. From 8000h it adds 1 every 1,000 microseconds,
counted from capture when it was loaded at 8000h or above, or else from the
microsecond at which it reached 8000h. It stops at FFFFh. A microsecond tick at
the capturing edge is not counted. The microsecond is ``4 * US_PRESCALE``
cycles (80 cycles at reset).

Bids for one group are ordered by the 80-bit key ``{wait time, SAS address}``,
with the wait time as encoded: the larger key wins, and equal keys go to the
lower phy number. The winner of a decision round is then taken on one of the
group's phys in its eligible set:

- If any such phy is idle, the lowest-numbered idle one becomes the
  destination and the request is answered ACCEPT, unless the connection needs a
  rate-match buffer that is in use (see `Rate matching`_), when it is answered
  RETRY.
- Otherwise, if any such phy has an OPEN outstanding, the request becomes
  partially blocked by the lowest-numbered of them, unless it holds a claim on
  one of them (see `Partial pathways`_). If the group's tracker is full it is
  answered RETRY.
- Otherwise (every such phy is in a connection) it is answered RETRY.

A loser stays outstanding and bids again in the next round. A bid that leaves
on a round's edge (decided, voided, or cancelled because its phy is accepted as
a destination) never takes a later round's place from a waiting bid of the
same source group for the same destination group.

The eligible set is formed again for every round, from enable bits and link
rates up to six cycles older than the round's status, so a change of
``phy_link_rate`` or ``PHY_ENABLE`` in the six cycles before a status may not
count for that decision. A disabled phy is never accepted as a destination. A
request whose set has become empty (its destinations disabled) is answered
RETRY. The destination group chosen at capture is kept.

Decision rounds
~~~~~~~~~~~~~~~

The four arbiters decide together, once every four cycles. The ring phase is a
2-bit count that is 0 in the first cycle after the core logic leaves reset (the
cycle before ``phy_ready`` is first high) and counts every cycle. Every status
that comes out of arbitration (ACCEPT, RETRY after arbitration,
PATHWAY_BLOCKED) is therefore given in cycles of one fixed phase.

The decisions of a round are broadcast inside the block in the cycle before
their status pulses. From that cycle, the arbiters and the choice of a
destination group take a phy accepted as destination as busy, one cycle
before it is in a connection. A decision whose status comes in cycle *T* sees
an OPEN captured at edge *T*\ −3 or earlier, and not one captured later. A phy
whose ``phy_ready`` is first high in cycle *T*\ −2 or later may count as idle
or not.

An OPEN is uncontended when, from its capture to its status, no other OPEN is
outstanding for its destination group or from a phy of its eligible set in that
group, and that set holds an idle phy at capture. An OPEN counts as outstanding
from the edge that captures it. Its status pulse comes at most 12
rising edges after the edge that captured it: the bench counts ``open_cycles``
as the number of edges after the capturing edge up to and including the first
edge that samples ``phy_open_status_valid`` high. The internal schedule is
derived in the plan (Arbitration pipeline) and gives at most 11.

Bids of one group's phys, captured at the same edge, meet in one round and are
ordered by key. Bids of different groups meet in one round when the token for
their destination group reaches each of their arbiters after their group best is
formed. The plan gives that schedule.

Connections
~~~~~~~~~~~

When an OPEN from *s* is accepted on destination *d*:

- ``phy_open_status_valid[s]`` pulses with ACCEPT, and in the same cycle
  ``phy_conn_valid[d]`` pulses with ``phy_conn_source[d]`` = *s* and
  ``phy_conn_rate[d]`` = the OPEN's rate.
- From the next cycle on, pairs from *s* go to *d* and pairs from *d* go to *s*,
  and each phy's transmit credits are returned to the other as receive credits.

Destination acceptance and the phy's own OPEN
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Another phy's OPEN can be accepted on a phy *d* that has an OPEN of its own
outstanding in two cases only: *d*'s OPEN was captured too late for the
decision to see it (see `Decision rounds`_), or the decision is a claim of *d*
as a former blocker (see `Partial pathways`_). *d*'s OPEN is then answered
RETRY, in the same cycle as ``phy_conn_valid[d]`` or within the two cycles
after it, and in the same cycle for a claim, where it is answered
PATHWAY_BLOCKED instead when it loses pathway recovery in that round. An OPEN
raised after ``phy_conn_valid[d]`` while *d* is connected is answered RETRY at
ingress. A phy is never destination of one connection and source of another.

Closing
~~~~~~~

A connection ends when both of its phys have pulsed ``phy_close``, in either
order or in the same cycle. Pairs and credits that a phy sends up to and
including the cycle of the second close are still forwarded on a direct path;
later ones are dropped. On a rate-matched direction the buffer's content is
discarded when the connection ends (see `Rate matching`_). A phy that has closed may pulse ``phy_close`` again; the extra pulses,
and closes from a phy with no connection, are ignored. Both phys are idle from
the cycle after the second close.

Partial pathways
~~~~~~~~~~~~~~~~

Each group has a tracker of ``TRACKER_DEPTH`` entries (see ``ID``). An entry
records a blocked request, its blocker (the phy with the OPEN outstanding), and
a timer in microseconds. While the entry stands the blocked request stays
outstanding but does not bid. The entry is released in the first decision round
after the blocker's OPEN is answered or voided, and the blocked request is
decided in the next round or the one after that, so its status comes 8 or 12
cycles after a blocker's status given in a round.

A request released this way claims its former blocker until it is decided. In
that decision it takes the former blocker as destination, even when the blocker
has raised a new OPEN since, provided that no phy of its eligible set in the
group is idle and the blocker is in that set and not in a connection. The
blocker's new OPEN is then answered in the cycle of its ``phy_conn_valid``
(see `Destination acceptance and the phy's own OPEN`_), unless it was answered
at ingress in the cycle before: RETRY, or, when it loses pathway recovery in
that round, PATHWAY_BLOCKED. If
the blocker's new OPEN is itself accepted in the same round, the released
request is answered RETRY. So a blocker that retries at once cannot keep the
requests it blocked from an answer.

When the timer reaches ``PP_TIMEOUT`` microseconds, the entry ends in pathway
recovery. The blocked request and the blocker's request are compared by
``{pathway blocked count, SAS address}``, the larger winning and equal values
going to the lower phy number. If the blocked request loses, it is answered
PATHWAY_BLOCKED. If it wins, the entry stays and its timer starts again. So two
phys that open each other both get entries, and the one of lower priority is
answered PATHWAY_BLOCKED while the other goes on. When the timer expires in
the round in which the blocker is answered, the recovery is still made, and a
blocked request that loses it is answered PATHWAY_BLOCKED. A new
``PP_TIMEOUT`` applies to entries made, or restarted by recovery, after the
write.

Every release, recovery and tracker-full RETRY happens in a decision round.

Rate matching
-------------

A connection between phys of different link rates carries its direction from
the faster phy to the slower phy through the rate-match buffer of the slower
phy's group. The other direction is switched directly. The link rates are
those that the decision used, which can be up to six cycles older than its
status (see `Normal operation`_). A buffer serves one
connection at a time, and an OPEN whose connection would need a buffer in use
is answered RETRY. A buffer stays in use for decisions whose status comes up to
three cycles after its connection ends. When two requests decided in one round
need the same buffer, the one decided for the lower-numbered destination group
takes it and the other is answered RETRY.

The buffer passes on the faster phy's dwords in order with every deletable
primitive removed. A dword is a deletable primitive when its K flag is set, its
byte 0 (bits 7:0) is BCh (K28.5), and its byte 1 is 4Ah, 07h, 61h or 7Bh (ALIGN
0 to 3) or 7Fh (NOTIFY). The other dwords are kept, K flags included.

- The slower phy receives the kept dwords in order, two to a pair, so the
  pairing may differ from the faster phy's. When one kept dword has waited four
  cycles, counted from the first cycle in which it could be chosen (the third
  after it was at the faster phy's pins), with no other kept dword behind it,
  it is sent with ALIGN(0) (K set, 7B4A4ABCh) as dword 1 of its pair.
- The buffer holds up to 512 kept data dwords (K clear) and up to 16 entries
  of other content, each entry either one kept primitive or one run of data
  dwords.
- The buffer grants the faster phy receive credits so that every pair on
  credit fits whatever it holds: each credit granted and not yet used counts
  as two data dwords and two entries against the free space.
- It sends the slower phy one pair for each transmit credit that the slower
  phy grants. The order and timing of credit pulses is otherwise free.
- Pairs still in the buffer when the connection ends are discarded, with the
  credits that the buffer holds. Nothing from an ended connection reaches
  either phy, except one pair that the buffer had already sent on, which may
  still reach the slower phy in the first cycle in which the faster phy's
  ``phy_ready`` is low, and one receive credit, which may still reach the
  faster phy in the first cycle in which the slower phy's ``phy_ready`` is
  low.

Streams and credits
-------------------

- A pair from a connected phy reaches its partner two cycles later on a direct
  path: ``phy_rx_valid[s]`` in cycle *t* gives ``phy_tx_valid[d]`` in cycle
  *t*\ +2 with the same 66 bits.
- A ``phy_tx_credit[d]`` pulse in cycle *t* gives a ``phy_rx_credit[s]`` pulse in
  cycle *t*\ +2 on a direct path.
- A phy must send pairs only against credits, so its partner's link layer must
  grant enough transmit credits to cover the round trip (see the integration
  notes).
- A pair received from a phy with no connection, or from a phy left connected
  to nothing by its partner's falling ``phy_ready``, is dropped and counted in
  ``PHY_DROPS``, and so is a pair received in the cycle of the phy's ACCEPT or
  ``phy_conn_valid`` pulse.
- Every port moves one pair per cycle in each direction, all sixteen at once.

Ready and disable
-----------------

``phy_ready[p]`` is high when the core is out of reset and the phy's enable bit
is set. While it is low the block ignores every input of phy *p*
(``phy_rx_valid``, ``phy_tx_credit``, ``phy_open_valid``, ``phy_close``) and
keeps its ``phy_tx_valid``, ``phy_rx_credit``, ``phy_open_status_valid``,
``phy_conn_valid`` and ``phy_break`` low.

When it falls, the phy's outstanding OPEN is voided without a status, a
partial-pathway entry that names it is released, and its connection ends. Its
own entry still counts toward a full tracker for a decision whose status comes
up to three cycles after its ``phy_ready`` is first low.

Its partner stays in the connection, connected to nothing, until it pulses
``phy_close``, and is told by one pulse of ``phy_break``: when
``phy_ready[p]`` is first low in cycle *t* and its partner *q* is in the
connection and has not pulsed ``phy_close`` in it up to cycle *t*,
``phy_break[q]`` pulses in cycle *t*\ +1 (if ``phy_ready[q]`` is still high).
The link layer of *q* then breaks the connection and pulses ``phy_close``.
*q* is idle from the cycle after that close, or from the second cycle after it
when the close comes in the first cycle in which ``phy_ready[p]`` is low and
*p* had not pulsed ``phy_close``. A
partner that had already pulsed ``phy_close`` is idle from the second cycle
after ``phy_ready[p]`` is first low.

A phy is in a connection from the cycle of its ACCEPT or ``phy_conn_valid``
pulse. An ACCEPT is given only if ``phy_ready`` of both phys is high in the
cycle of the status and in the cycle before. Otherwise the decision is dropped
without a status when the source's ``phy_ready`` was low, and is answered RETRY
when only the destination's was. A rate-match buffer is released with the
connection when a ``phy_ready`` falls, although the partner stays connected.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is synchronized by two flip-flops and drives a reset sequencer. The
sequencer takes the synchronizer output through a flip-flop of its own at every
``clk`` edge, before any other use, and holds the request for at least two
``clk`` cycles, so that an ``s_axi_aclk`` edge always takes it. Assertion may be
asynchronous and as short as one nanosecond. With *f* the first ``clk`` edge
after the synchronizer output falls:

1. At edge *f*\ +1, ``phy_ready`` falls to 0 on every phy.
2. At the first ``s_axi_aclk`` edge after *f* (edge *f*\ +1 or *f*\ +2), the
   register slave stops accepting accesses (``s_axi_awready``,
   ``s_axi_wready``, ``s_axi_arready`` low).
3. At the ``clk`` edge after that, the core logic enters reset. It stays in
   reset for at least two cycles and until step 4.
4. With *m* the first ``clk`` edge after ``rst_n`` rises, the synchronizer
   output rises at edge *m*\ +1, and the core logic leaves reset at the ``clk``
   edge after the first ``s_axi_aclk`` edge from *m*\ +4 on. ``phy_ready``
   rises on every enabled phy one edge later, so it is first high in cycle
   *m*\ +7 when ``s_axi_aclk`` rises at edge *m*\ +4, and in cycle *m*\ +8
   otherwise (for example, *m* = 13 with ``s_axi_aclk`` on odd edges gives
   cycle 20). The register slave's first access completes its handshake at
   the ``s_axi_aclk`` edge at which ``phy_ready`` rises, so its ready output is
   high in the cycle before ``phy_ready`` is first high.

A core reset voids every OPEN, connection and credit and returns every register
to its reset value. It does not touch the pass-through bus. An AXI access that
was accepted before step 2 is completed: OKAY when the core applied it before
step 3, otherwise SLVERR, with read data 0. An access presented during the
reset is accepted only after step 4.

Register interface reset
~~~~~~~~~~~~~~~~~~~~~~~~

While ``s_axi_aresetn`` is low, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. An access that
was accepted before the reset is either applied whole or not at all, and gets
no response. Registers, counters and switching are not touched. An access
presented in the first cycle after ``s_axi_aresetn`` rises is accepted.

Registers
---------

Accesses
~~~~~~~~

The slave handles one access at a time. It picks an access at an
``s_axi_aclk`` edge at which it is free, from the valid inputs at that edge,
and raises the ready outputs for the next ``s_axi_aclk`` cycle. A write needs
``s_axi_awvalid`` and ``s_axi_wvalid`` both high, and when a write and a read
wait together at that edge, the write is taken first. ``s_axi_awready`` and
``s_axi_wready`` pulse together. Every access gets OKAY, apart from the
core-reset case above. Reads of unmapped addresses return 0, and writes to them
and to read-only registers are ignored. Byte strobes apply to the writable
registers. Address bits 1:0 are ignored.

Map
~~~

===========  ==============  ======  ==========  =============================================
Offset       Name            Access  Reset       Fields
===========  ==============  ======  ==========  =============================================
000h         ID              RO      rrxx_5345h  [15:0] 5345h, [23:16] ``TRACKER_DEPTH``, [31:24] layout revision
004h         PHY_ENABLE      RW      0000_FFFFh  [15:0] enable bit of each phy
008h         PP_TIMEOUT      RW      0000_0007h  [15:0] partial pathway timeout in microseconds
00Ch         US_PRESCALE     RW      0000_0014h  [7:0] cycles per microsecond divided by 4; 0 acts as 1
010h         PHY_CONNECTED   RO      0           [15:0] phy is in a connection
014h         PHY_PENDING     RO      0           [15:0] phy has an OPEN outstanding
018h         RMB_BUSY        RO      0           [3:0] rate-match buffer of group *g* serving a
                                                 connection, from the second cycle after its ACCEPT
                                                 to the cycle after the connection ends
100h + 8p    PHY_OPENS       RO/C    0           [15:0] OPENs of phy *p* answered ACCEPT, [31:16] answered otherwise
104h + 8p    PHY_DROPS       RO/C    0           [15:0] pairs from phy *p* dropped with no connection
===========  ==============  ======  ==========  =============================================

The layout revision counts base-layer revisions in its high nibble and metal
revisions of a base in its low nibble. It changes nothing else.

=======  ========================================  ==============
Release  Layout                                    ID[31:24]
=======  ========================================  ==============
1.0      first base layers                         00h
1.1      first metal revision of release 1.0       01h
2.0      second base layers                        10h
3.0      third base layers                         20h
4.0      fourth base layers                        30h
5.0      fifth base layers (candidate)             40h
=======  ========================================  ==============

RO/C registers are cleared by any write. Their counts saturate at FFFFh. When a
clear and a count meet in one cycle, the clear wins and that event is not
counted. A write to PHY_ENABLE takes effect on ``phy_ready`` within four cycles
of the write response.
