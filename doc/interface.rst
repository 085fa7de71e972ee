===================
Aqaba-WPA interface
===================

The block has three transport ports on its divided clocks and a credit-based
link on ``clk_core``. The transport engine sends descriptors on ``desc_``
(``clk_dq``) and one write-data beat per line on ``wdata_`` (``clk_dp``), and
takes one completion per descriptor from ``cpl_`` (``clk_dq``). The block talks
to the host over ``ltx_`` (out) and ``lrx_`` (in), each split into
sub-channels with their own valid and credit. Here we give what is seen at
these ports and at the configuration registers. How the block reaches it is in
the specification.


Pins
====

West edge:

=============  ===  =====  ==========  ============================================================
port           dir  width  clock       meaning
=============  ===  =====  ==========  ============================================================
clk_core       in   1                  1.0 GHz core clock
rst_core_n     in   1      async       block reset, active low
rst_dp_n       in   1      async       transport-side reset (write-data side), active low
rst_dq_n       in   1      async       transport-side reset (descriptor side), active low
scan_en        in   1                  scan shift enable, 0 in mode func
scan_mode      in   1                  1 puts every flop on ``clk_core``, 0 in mode func
scan_in        in   40     clk_core    scan chain inputs, used in mode shift
scan_out       out  40     clk_core    scan chain outputs, used in mode shift
phase_dp       out  1      clk_core    1 in each core cycle that starts with a ``clk_dp`` rising edge
phase_dq       out  1      clk_core    1 in each core cycle that starts with a ``clk_dq`` rising edge
=============  ===  =====  ==========  ============================================================

The south edge carries the five port groups, west to east ``desc_``, ``cpl_``,
``wdata_``, ``ltx_``, ``lrx_``, 1,495 signal pins in all. Their signals are in
the tables below.


Port timing
===========

Every port is registered at the block edge. An input goes straight to a port
register, and an output comes straight from one. The timing budget of each
port is given in the integration notes, section Port timing.

The transport engine keeps its own 500 and 250 MHz clocks in phase with
``clk_dp`` and ``clk_dq`` by sampling ``phase_dp`` and ``phase_dq`` with
``clk_core``. A ``clk_dq`` rising edge is always a ``clk_dp`` rising edge and a
``clk_core`` rising edge. While ``rst_core_n`` holds the dividers, both phase
outputs are 0 and the divided clocks are low.


Transport ports
===============

Handshake
---------

``desc_``, ``wdata_`` and ``cpl_`` are valid/ready ports. A transfer happens at
a rising edge of the port's clock at which valid and ready are both 1. The
sender holds valid and the data until the transfer. Ready may change whether
or not valid is 1, and the receiver gives no other guarantee on ready.

==========================  ========================================================================
port                        ready or valid is 0 while
==========================  ========================================================================
``desc_ready``              the dq domain is halted or in reset, the splitter's queue (8 write
                            descriptors) is full, 96 descriptors are waiting for their completion
                            to be transferred, or the queue of CFG_RD values (4) could not take
                            the descriptors in the port register and at this edge (with
                            ``cpl_ready`` held low, five CFG_RD are taken)
``wdata_ready``             the dp domain is halted or in reset, or no buffer slot is sure to be
                            free for the next beat
``cpl_valid``               the dq domain is halted or in reset, or no completion is released
==========================  ========================================================================

Descriptors
-----------

``desc_valid`` (in), ``desc_ready`` (out) and ``desc_data`` (in, 128 bits).

==========  ============================================================================
bits        field
==========  ============================================================================
47:0        byte address (WRITE, PUSH), or register offset in bits 7:0 (CFG_WR, CFG_RD)
60:48       length in bytes, 1 to 4096 (WRITE, PUSH), or write data bits 28:16 (CFG_WR)
63:61       reserved (WRITE, PUSH), or write data bits 31:29 (CFG_WR)
67:64       opcode: 1 WRITE, 2 PUSH, 8 CFG_WR, 9 CFG_RD
79:68       reserved
95:80       steering tag
111:96      descriptor tag, returned in the completion
127:112     write data bits 15:0 (CFG_WR), otherwise reserved
==========  ============================================================================

The CFG_WR write data is ``{desc_data[63:48], desc_data[127:112]}``. Reserved
bits should be 0 and are not checked, and neither are address bits 47:8 of a
configuration descriptor.

A WRITE (ownership write) or PUSH (non-allocating write) descriptor with
address A and length N covers bytes A to A+N-1. Its lines are every 64 B line
that holds a covered byte, in ascending order. A line is full when all 64 of its
bytes are covered. The range may cross a 4 KB page, and byte addresses wrap at
2^48. A WRITE or PUSH with length 0 or over 4096, and a descriptor with any
other opcode, is a bad descriptor. It completes with status 1, makes no lines
and takes no write data.

Write data
----------

``wdata_valid`` (in), ``wdata_ready`` (out), ``wdata_data`` (in, 512 bits) and
``wdata_be`` (in, 64 bits).

The transport engine sends exactly one beat per line of every WRITE and PUSH
descriptor, in line order across descriptors. Configuration and bad descriptors
have no beats. Byte i of the beat (``wdata_data[8i+7:8i]``) is byte i of the
line, and ``wdata_be[i]`` is its enable. The enables normally match the
descriptor's coverage but may have any pattern. The block writes exactly the
bytes whose enable is set, whatever the descriptor covers.

Beats are not tied in time to descriptors. A beat may transfer before its
descriptor, and the block pairs them by order. Full rate near a 256 ns host
round trip needs descriptors to lead their data (see Throughput conditions).

Completions
-----------

``cpl_valid`` (out), ``cpl_ready`` (in) and ``cpl_data`` (out, 64 bits).

========  ==============================================================
bits      field
========  ==============================================================
15:0      descriptor tag
19:16     opcode of the descriptor, as received
23:20     status: 0 OK, 1 bad descriptor, 2 bad register offset or value
31:24     0
63:32     CFG_RD: register value, otherwise 0
========  ==============================================================

There is one record per descriptor, in descriptor order. A WRITE or PUSH
completion is released only when every line of the descriptor has left on
``ltx_dat`` (its last beat has been sent), after every conflict on those lines
has been resolved. A configuration or bad descriptor completes in order, after
every earlier descriptor. Completions of descriptors lost to a reset are never
sent.


Configuration registers
=======================

Registers are 32 bits, reached in band through CFG_WR and CFG_RD descriptors.

======  =============  ======  ============  ===============================================================
offset  name           access  reset         meaning
======  =============  ======  ============  ===============================================================
0x00    ID             RO      0x41575001    "AWP" and version 1
0x04    LOOKAHEAD      RW      64            bits 6:0, the most lines that lookups may run ahead of the
                                             write data, 1 to 64. Reset by any reset of the dq domain.
0x08    INFLIGHT       RO      0             bits 8:0, tracker entries in use
0x0C    REISSUES       RO      0             reissue requests after a snoop conflict, wraps at 2^32
0x10    FALLBACKS      RO      0             lines sent as a push after a second conflict, wraps at 2^32
======  =============  ======  ============  ===============================================================

Unused bits read 0. INFLIGHT, REISSUES and FALLBACKS are core-domain counts,
reset by ``rst_core_n`` only. REISSUES counts a reissue request after a first
conflict and FALLBACKS a fallback PUSH request, each when the request is sent.
A give-back (EVICT of a stale GNT, after an enable mismatch, or after dropped
host data) counts in neither.

========  =========================================  ==============  ======  ==================
opcode    offset and data                            effect          status  ``cpl_data[63:32]``
========  =========================================  ==============  ======  ==================
CFG_WR    0x04, write data 1 to 64                   LOOKAHEAD set   0       0
CFG_WR    0x04, any other 32-bit value               none            2       0
CFG_WR    0x00, 0x08, 0x0C, 0x10                     none            2       0
CFG_WR    any other offset                           none            2       0
CFG_RD    0x00, 0x04, 0x08, 0x0C, 0x10               none            0       register value
CFG_RD    any other offset                           none            2       0
========  =========================================  ==============  ======  ==================

A CFG_WR takes effect in the ``clk_dq`` cycle after its transfer, and a CFG_RD
samples the register in that cycle. The core counts are seen through a
registered crossing, so they lag the core by a few core cycles.


Link
====

Credits
-------

Every ``ltx_`` and ``lrx_`` sub-channel has a valid and a credit wire. A sender
may raise valid for one cycle only while it holds at least one credit, and
spends one credit per cycle of valid. Each cycle with the credit wire high
returns exactly one credit. A message is the set of fields in one valid cycle.

The host gives the block its ``ltx_`` credits in the same way, at most 63
outstanding per sub-channel, because the block's counters are 6 bits. The
block's counters are 0 after ``rst_core_n``, and a credit pulse that arrives
while the core domain is in reset is lost. The host therefore starts giving its
``ltx_`` credits once it has seen the first ``lrx_`` credit pulse.

After the core domain leaves reset, the block returns its initial ``lrx_``
credits as one pulse per cycle on each credit wire: 8 on ``lrx_rsp_credit``, 8
on ``lrx_dat_credit`` and 4 on ``lrx_snp_credit``. The host counts pulses and
must not rely on the cycle in which they start. Afterwards the block returns one
credit for each message it takes out of its receive buffer.

=================  ==========  ============================================================
sub-channel        credits     a message is taken out (and its credit returned) when
=================  ==========  ============================================================
``lrx_rsp``        8           it has been applied to the line, one cycle after it arrives
``lrx_dat``        8           its half of the line has been read for the merge, or it has
                               been dropped
``lrx_snp``        4           the snoop has been answered on ``ltx_rsp``
=================  ==========  ============================================================

Messages out
------------

``ltx_req``, request sub-channel:

====================  =====  ======================================================================
signal                width  meaning
====================  =====  ======================================================================
ltx_req_valid         1      out, one cycle per request
ltx_req_opcode        3      1 RD_OWN (ownership, no data), 2 RD_OWN_DATA (ownership and data),
                             3 PUSH (non-allocating write), 4 EVICT (give ownership back, no data)
ltx_req_addr          42     line address (byte address bits 47:6)
ltx_req_txid          9      ``{way[2:0], set[5:0]}`` of the line's tracker entry
ltx_req_steer         16     steering tag of the line's descriptor
ltx_req_credit        1      in
====================  =====  ======================================================================

The way field is three bits wide so that the TXID serves every ``TRACKER_WAYS``
from 3 to 5. At 3 and 4 ways its top bit, TXID bit 8, is always 0.

``ltx_rsp``, snoop response sub-channel:

====================  =====  ======================================================================
signal                width  meaning
====================  =====  ======================================================================
ltx_rsp_valid         1      out
ltx_rsp_opcode        2      1 RSP_I (the block holds no ownership and sends no data), 2 RSP_I_WB
                             (the block held the line and has written it back)
ltx_rsp_snpid         8      ID of the snoop being answered
ltx_rsp_credit        1      in
====================  =====  ======================================================================

``ltx_dat``, data sub-channel:

====================  =====  ======================================================================
signal                width  meaning
====================  =====  ======================================================================
ltx_dat_valid         1      out
ltx_dat_opcode        2      1 WB (owned full-line write), 2 PUSH_DATA
ltx_dat_txid          9      TXID of the line
ltx_dat_beat          1      0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
ltx_dat_data          256    byte j is line byte 32 x beat + j
ltx_dat_be            32     byte enables of this beat, all set for WB
ltx_dat_credit        1      in
====================  =====  ======================================================================

A line's beats go as beat 0 and then beat 1, on consecutive cycles where credits
allow. No beat of another line goes between them. The order among lines is
free, except for lines to one address (see Meeting cases).

Messages in
-----------

``lrx_rsp``, response sub-channel:

====================  =====  ======================================================================
signal                width  meaning
====================  =====  ======================================================================
lrx_rsp_valid         1      in
lrx_rsp_opcode        2      1 GNT (ownership granted), 2 CMP (eviction done)
lrx_rsp_txid          9      TXID of the request answered
lrx_rsp_credit        1      out
====================  =====  ======================================================================

``lrx_dat``, host data sub-channel (for RD_OWN_DATA):

====================  =====  ======================================================================
signal                width  meaning
====================  =====  ======================================================================
lrx_dat_valid         1      in
lrx_dat_txid          9      TXID of the request answered
lrx_dat_beat          1      0 for bytes 0 to 31, 1 for bytes 32 to 63
lrx_dat_data          256    the host's copy of those bytes
lrx_dat_credit        1      out
====================  =====  ======================================================================

``lrx_snp``, snoop sub-channel:

====================  =====  ======================================================================
signal                width  meaning
====================  =====  ======================================================================
lrx_snp_valid         1      in
lrx_snp_opcode        2      1 SNP_INV (give up the line)
lrx_snp_addr          42     line address
lrx_snp_id            8      snoop ID, returned in the answer
lrx_snp_credit        1      out
====================  =====  ======================================================================

SNP_INV is the only snoop the link sends to this agent. The other opcode values
are reserved, the opcode is not decoded, and every snoop is answered as a
SNP_INV.

Message sequences
-----------------

Each line uses one TXID from its first request until it is freed. Every message
of a line carries that TXID.

=====================================  =============================================  ==============================
case                                   block sends                                    host sends
=====================================  =============================================  ==============================
WRITE, line written whole              RD_OWN, then after GNT two WB beats            GNT
WRITE, part of the line written        RD_OWN_DATA, then after GNT and both data      GNT, data beats 0 and 1, in
                                       beats two WB beats of merged data              any order
PUSH                                   PUSH, then two PUSH_DATA beats with the        nothing
                                       write beat's enables
ownership given back                   EVICT, then a new request after CMP            CMP
snoop conflict                         RSP_I. Once the old GNT (and data) have come   GNT (and data) of the old
                                       back, EVICT if that GNT came after the         request, CMP, then GNT (and
                                       answer, and after its CMP the same request     data) of the new one
                                       again
second conflict                        RSP_I, the EVICT as above, then PUSH and two   GNT (and data) of the old
                                       PUSH_DATA beats                                request, CMP
snoop on a line with data ready        RSP_I_WB after the line's second WB beat       SNP_INV
=====================================  =============================================  ==============================

A line gives its ownership back with EVICT in three cases. After a snoop
conflict it gives back a GNT that reached it in the cycle of the snoop's
decision or later (the block cannot tell whether the host sent that GNT before
or after taking the answer). When its request was RD_OWN and its write beat
turns out to have an enable clear, it asks again with RD_OWN_DATA after the
CMP. When host data arrived before its write data was in the buffer, the host
data is dropped and the line asks again with RD_OWN_DATA after the CMP and once
its write data is in. The host answers every EVICT with CMP, and clears its
ownership record only if that TXID held the line.

Host obligations
----------------

The block relies on the following, and the testbench's host model follows
them. The outcome of any other host behaviour is not defined, except that
credits are still returned.

* Every RD_OWN and RD_OWN_DATA gets exactly one GNT, and RD_OWN_DATA also
  exactly two data beats (beat 0 and beat 1). GNT and beats may come in any
  order, at any later time. Every EVICT gets one CMP. A PUSH gets nothing.
* The host applies every ``ltx_dat`` beat before any ``ltx_req`` or ``ltx_rsp``
  message that the block sends in a later cycle. A WB followed by RSP_I_WB is
  therefore seen in that order, and data cannot be overtaken by a later
  request. The sub-channels are otherwise unordered and may be delayed
  independently.
* The host takes the ``ltx_dat`` beats of one TXID in the order sent.
* The host snoops the block only for a line that it records as granted to the
  block, and sends SNP_INV for a line only after it has sent the GNT of every
  request of the block for that line that it has accepted. The snoop may still
  overtake that GNT.
* At most one snoop per line is outstanding, and at most 4 in all (credits).
  Each is answered exactly once.
* While its snoop of a line is outstanding, the host holds back every ownership
  request for that line until the answer has arrived, and may hold back an
  EVICT for it, but it takes a PUSH request for it.
* After RSP_I or RSP_I_WB the host takes the block to hold no ownership of that
  line. A GNT for a request that was outstanding when the block answered is
  given back by the block with EVICT, once that GNT and its data have arrived.
  A request the block sends after the answer is new and is answered as usual,
  even under the same TXID.
* The host takes a WB only from the current owner, as a full line.

Throughput conditions
---------------------

The host round trip R is counted from the edge at which the host samples a
request to the edge at which the block samples its GNT (and, for RD_OWN_DATA,
its later data beat). The block sustains 32 B per core cycle under these
conditions, derived in the specification:

* R of at most about 229 ns with descriptors not ahead of their data, or a
  descriptor lead of 20.5 ns (11 lines) at R = 250 ns and 25.5 ns (13 lines) at
  R = 255 ns. These figures rest on the block's own latency of about 26.5 ns,
  taken from the built pipeline.
* Descriptors of two lines or more on average. The descriptor port takes one
  descriptor per ``clk_dq`` cycle, so one-line descriptors give at most 16 B
  per core cycle. Up to 96 descriptors wait for their completion, enough for
  two-line descriptors that leave the block as fast as the round trip allows.
* For partial lines, the host answers an ``lrx_dat`` credit at once and sends
  the GNT no later than the data. The eight ``lrx_dat`` credits then carry one
  beat per core cycle while only partial lines are ready to leave. When full
  lines or pushes are ready beside them, a partial line waits for ``ltx_dat``
  while it holds its host data. While the merge queue has no room for another
  line's first host beat, ready partial lines go ahead of the others at every
  second take, so a long queue of ready full lines and pushes does not hold
  the credits. In the specification's three-line example the
  credits then carry about 0.66 beat per core cycle, just what two partial
  lines in three need, host data queues at the host, and partial lines leave
  60 to 120 ns later than full lines.
* Lines spread over the tracker's sets. About (R + 10 ns) / 2 ns lines are in
  flight, plus those looked up ahead of their data, and each set takes 4 of
  them. A line beyond that waits about one round trip in a hold table of six
  lines, and every younger completion waits for it. Sequential lines and
  page-strided packets meet this. A regular stride may not: descriptors of
  three lines, each 8 lines after the end of the one before, keep full rate up
  to about R = 145 ns only.
* ``LOOKAHEAD`` of at least about (lead - 10 ns) / 2 ns lines, and of at most
  about R / 2 ns lines, to avoid host data arriving ahead of the write data.
  The block makes lines faster than the write data comes, so the lookups reach
  ``LOOKAHEAD`` whenever descriptors are ahead. At the reset value of 64 this
  matters for a host faster than about 128 ns. Below the round trip a lead
  makes no line leave earlier, so a limit near the lower bound also keeps
  fewer descriptors and lines in flight.

Packed 128 B descriptors at an offset of 32 B inside a line share a line with
each neighbour and reach only about 22 to 24 B per core cycle.


Resets at the ports
===================

=====================  ======================================  ==========================================
port                   ``rst_core_n``                          ``rst_dp_n`` or ``rst_dq_n``
=====================  ======================================  ==========================================
``desc_ready``         0                                       0
``wdata_ready``        0                                       0
``cpl_valid``          0                                       0, completions not yet transferred are
                                                               never sent
``ltx_*_valid``        0 within 6 core cycles of the pin,      flush traffic as below
                       credit counters cleared
``lrx_*_credit``       0, then the initial credits             normal
``phase_dp``,          0 while the dividers are held           normal
``phase_dq``
=====================  ======================================  ==========================================

Each pin must be held low for at least 4 core cycles. The block stretches each
domain's reset from there. A 4-cycle pulse on ``rst_core_n`` keeps the core
domain in reset for 21 core cycles and the transport domains for 32 to 33. The
same pulse resets the block fully from any start state, as at power-up, though
the core domain's reset can then be one core cycle shorter. A longer pulse keeps
the dividers running while the pin is low and lengthens both resets by the
cycles beyond 5. A pulse that arrives while the dividers are stopped starts the
block reset over, so the phase outputs can show two stops in one block reset.
After a transport-side reset the transport domains stay in reset until 16 core
cycles after both pins are high and the flush has ended, at least 28 core
cycles. Ready falls one ``clk_dq`` cycle before the domain's reset, and a
transfer taken at the edge at which it falls is lost. ``cpl_valid`` falls at
the first ``clk_dq`` edge that sees the halt, at which ``desc_ready`` falls
unless it is already low for lack of room, and a completion not transferred by
then is never sent. Ready rises one cycle of the port's clock after the domain has left
reset.

The link must be reset together with ``rst_core_n``, because the block forgets
every transaction. A transport-side reset keeps the link running. The block
then flushes the tracker, and the host sees only ordinary messages:

* a line with a snoop waiting gets its answer, RSP_I if the line had not
  started to leave, RSP_I_WB after its second beat if it had, and the RSP_I
  needs an ``ltx_rsp`` credit only,
* an owned line, and a stale GNT, is given back with EVICT once every GNT and
  data beat due to it has arrived,
* a PUSH whose request has left gets both PUSH_DATA beats with all data and
  enables 0,
* a line that had started to leave sends both beats as usual,
* no TXID is used again before every message due to it has arrived.

A line has started to leave if its first beat is in the ``ltx_dat`` port
register no later than 16 core edges after the first edge that samples
``rst_dp_n`` or ``rst_dq_n`` low. No other owned line leaves, so no beat of a
line follows an RSP_I for it.

The transport engine must treat every descriptor whose completion it has not
received as lost, with its write data. After the reset the first beat belongs to
the first line of the first descriptor accepted after the reset. Every port
accepts a transfer in the first cycle in which its ready is 1 again.


Meeting cases
=============

Where two requests meet on one address or resource, the outcome is as follows.
"Order free" means the order is not defined, and every order gives the same
host memory.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - outcome
   * - Two lines to one address (two descriptors)
     - The older line's data leaves first. The younger line sends its request in
       a later cycle than the older line's second beat (and than the answer to
       a snoop parked on the older line), so host memory ends with the younger
       line's enabled bytes over the older's. This holds when the
       older line falls back to a push too.
   * - Snoop against GNT
     - If the block processed the GNT before the snoop, the line is owned. With
       its data ready the answer is RSP_I_WB after the data, otherwise RSP_I and
       the line is requested again once its host data has arrived. If the GNT
       comes in the same cycle as the snoop's decision or later, it is stale.
       The answer is RSP_I, and once the stale GNT and its data have arrived
       the line sends EVICT, waits for CMP and is requested again.
   * - Snoop against data leaving
     - If the line is still held when the snoop is decided, the answer is
       RSP_I_WB, sent in a later cycle than the second WB beat. If the line has
       already left, the answer is RSP_I, also in a later cycle than that beat.
       Either way the host applies the WB first. Order free.
   * - Snoop against a line just looked up
     - A line decided in any cycle before the snoop is seen by it. If the
       line's request has left, that request is stale. If the snoop is decided
       first, it misses and the line requests afterwards. Order free.
   * - Snoop against EVICT or PUSH
     - RSP_I at once. The CMP or the PUSH_DATA beats still follow.
   * - Snoop against a give-back not yet sent
     - RSP_I at once, and the EVICT is not sent, because the answer gives the
       line up. The line then asks again as it would after the CMP. A GNT
       that comes in the cycle of the snoop's decision or later is stale to
       this snoop as well, and is given back as under Snoop against GNT.
   * - Two pushes under one TXID
     - The second push can use the TXID while the first one's request and data
       are still on the link. The host takes the beats of one TXID in the order
       sent, so each request gets its own data.
   * - Reissue against stale data
     - Every GNT and data beat of the stale request arrives before the block
       sends the request again under the same TXID. A message with that TXID
       after the reissue belongs to the reissue.
   * - Host data against write data
     - Host data that reaches the block before the line's beat is in the buffer
       (three core cycles after the beat's transfer) is dropped, and the
       line sends EVICT and asks again. Order free.
   * - Same set full
     - The line waits in the hold table of six lines, and every later line of
       its set waits behind it. Lines of other sets go on. While the hold table
       is full, the line and every line after it wait. Snoops, responses and
       the lines already in the tracker go on. Only the timing changes.
   * - Configuration against writes
     - A CFG_WR to LOOKAHEAD applies to every lookup a few core cycles after
       its transfer, including lines of older descriptors not yet looked up. It
       changes timing only. A CFG_RD of a core count may or may not include the
       lines of older descriptors, order free. Both complete in descriptor
       order.
   * - Completions against resets
     - A completion is either transferred whole before ``cpl_valid`` falls or
       never sent. A descriptor without a completion is lost.
   * - Enables differ from the coverage
     - Host memory receives exactly the enabled bytes. A whole-line WRITE with
       an enable clear is written as a partial line (if its request has left as
       RD_OWN, after EVICT and CMP). A partial WRITE with all 64 enables set is
       written with every byte from the beat (its merge takes no host byte).
       A PUSH carries the beat's enables, all 0 if none is set.
