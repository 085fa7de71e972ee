=======================
Aqaba-WPA specification
=======================

Aqaba-WPA is the coherent write placement agent of one host port of the NIC.
It takes write descriptors and write data from the transport engine and places
the data in host memory over the x8 coherent link, one 64 B line at a time. A
line is written in one of three ways. A line that is written whole asks the
host for ownership without data and then writes the line. A line that is
written in part asks for ownership with data, merges the host's copy under the
byte enables and writes the result. A non-allocating push sends the line with
its byte enables and takes no ownership. The block also answers host snoops
against the lines it holds, and returns one completion per descriptor, in
descriptor order.

The block sustains 32 B per core cycle in any mix of write kinds while the host
round trip stays under 256 ns (the requirements, Function). This document
derives the sizes that make that true, and the conditions under which it holds.
What is seen at the ports, with the formats and the outcome wherever two
requests meet, is in the interface specification (``doc/interface.rst``).


Data flow
=========

A descriptor enters on ``desc_`` at 250 MHz and is split into lines. The
splitter makes two lines per ``clk_dq`` cycle, which is 32 B per core cycle.
Each line crosses into the core domain, waits in the line queue and is looked
up in the line tracker. The lookup takes a tracker entry, whose set and way are
the line's transaction ID (TXID) on the link, and sends the line's request at
once. The line's write data arrives separately on ``wdata_`` at 500 MHz, as one
512-bit beat per line, in line order. The write-data intake takes a free slot
of the data buffer for the beat, writes it and reports the slot to the core.
When the line is owned (or is a push) and its data is in the buffer, the line
leaves on ``ltx_dat`` as two 256-bit beats, and the slot goes back to the free
list. When every line of a descriptor has left, its completion is released on
``cpl_``.

::

    clk_dq                               | clk_core
                                         |
    desc_ -> desc_intake -> line_splitter ==> line queue -> line_tracker -> ltx_req, ltx_rsp
                 |                       |                   ^   ^   ^
    cpl_  <- cpl_queue <---------------- retire_count ------+   |   +---- lrx_snp, lrx_rsp
                                         |                       |
    clk_dp                               |                       | (line ready to leave)
                                         |                       |
    wdata_ -> wdata_intake -> data_buffer ------------> merge -> link_tx -> ltx_dat
                   ^        (write dp, read core)       ^
                   +--------- slot release ----------   +---- lrx_dat

========================  ============  =======================================================
unit                      clock         contents
========================  ============  =======================================================
``desc_intake``           clk_dq        descriptor port, decode, descriptor queue, configuration
                                        registers and read-back
``line_splitter``         clk_dq        line records, two lanes per cycle
``cpl_queue``             clk_dq        completion records in descriptor order
``wdata_intake``          clk_dp        write-data port, slot free list, buffer writes
``data_buffer``           dp / core     nine ``buffer_ram`` (fakeregfile_128x64)
``line_tracker``          clk_core      line queue, lookup pipeline, ``tag_ram`` macros, state
                                        flops, snoop resolution, completion accounting
``link_tx``               clk_core      ``ltx_`` port registers, credit counters, data leaving
``link_rx``               clk_core      ``lrx_`` port registers, receive buffers, credit return
``merge``                 clk_core      merge queue, host data merged under the stored enables
``clock_reset``           clk_core      dividers, clock muxes, reset synchronizers, sequencer
========================  ============  =======================================================


Descriptors and lines
=====================

A WRITE or PUSH descriptor with address A and length N (1 to 4096) covers bytes
A to A+N-1. Its lines are every 64 B line that holds a covered byte, in
ascending order, so a descriptor has from 1 to 65 lines. A line is full when
the descriptor covers all 64 of its bytes. For example, a 4096 B descriptor
starting 32 B into a line has 65 lines, of which the first and the last are
partial. A descriptor may cross a 4 KB page, and addresses wrap at 2^48.

Configuration descriptors (CFG_WR, CFG_RD) and bad descriptors (unknown opcode,
length 0 or over 4096) make no lines and take no write data. They are handled
in ``desc_intake`` and only leave a completion record.

Splitter pairing
----------------

The splitter issues at most one pair of line records per ``clk_dq`` cycle, and
only when the core's ``line_room`` is 1. Lane 0 carries the next line of the
current descriptor. Lane 1 carries the line after it. When the current
descriptor ends on lane 0, lane 1 takes the first line of the next write
descriptor, if that descriptor is in the descriptor queue at that edge. Lane 0
is always the older line, and lane 1 is never valid without lane 0. Each record
carries the line address, the push and full flags, the steering tag, the
descriptor's sequence number (6 bits) and a flag for the last line of its
descriptor.

Without this pairing, aligned 192 B descriptors would take two cycles for three
lines. With it, back-to-back descriptors of any length give two lines per
cycle. One-line descriptors are the exception. The descriptor port takes one
descriptor per ``clk_dq`` cycle, so a stream of one-line descriptors gives one
line per cycle, 16 B per core cycle.

Write kinds
-----------

The request is chosen at lookup, usually before the line's beat has arrived,
from the descriptor's coverage. If the beat is already in the buffer at lookup,
its enables decide instead, because the block writes the bytes whose enables
are set, never the bytes the descriptor covers.

===========================================  ===============  =======================================
line                                         request          data that leaves
===========================================  ===============  =======================================
WRITE, beat not yet in and the line full,    RD_OWN           two WB beats of the write data, all
or beat in with all 64 enables set                            enables set
WRITE, beat not yet in and the line          RD_OWN_DATA      two WB beats of host data merged under
partial, or beat in with an enable clear                      the beat's enables
PUSH                                         PUSH             two PUSH_DATA beats with the beat's
                                                              enables
===========================================  ===============  =======================================

A full WRITE line requested RD_OWN whose beat then arrives with an enable clear
must give its ownership back before it can ask for host data. It waits for its
GNT, sends EVICT, waits for CMP and then sends RD_OWN_DATA under the same TXID.
This is not a conflict and does not count toward the push fallback. A partial
line whose beat has all 64 enables set keeps its RD_OWN_DATA, and the merge
then takes every byte from the write data.


Write data and the data buffer
==============================

The transport engine sends exactly one beat per line, in line order across
descriptors. The core matches the n-th beat with the n-th line. Byte i of the
beat is byte i of the line.

The buffer has 128 slots of one line each. Data macro k (k = 0 to 7) holds
bytes 8k to 8k+7 of every slot, and the mask macro holds the 64 byte enables.
A beat is written into all nine macros at its slot in one ``clk_dp`` cycle. A
half line is read per core cycle (macros 0 to 3 for beat 0, 4 to 7 for beat 1,
with the mask macro), so one read per cycle matches the 256-bit link.

Slots come from a free list in ``wdata_intake``. After a dp reset it holds the
slots 0 to 127 in order. A beat takes the slot at the head in the ``clk_dp``
cycle in which it transfers, and the slot goes back to the tail when the core
has read the line's last half. ``wdata_ready`` is 0 while the free list is
empty. A slot is held only from its data's arrival to its departure, so a line
that waits (for a round trip, behind an older line or after a conflict) holds
only its own slot and stalls no other line.

The core reads a slot only after the dp domain has reported it written through
a registered crossing, and the dp domain reuses a slot only after the core has
returned it. A read and a write therefore never meet on one slot, and the
macro's behaviour when they do is not relied on.

A beat can arrive before its line has been looked up (the descriptor is late,
or its set is full). Its slot then waits in the core's arrival queue and the
line takes it at lookup.


Line tracker
============

The tracker has ``TRACKER_WAYS`` ways (4 planned, 3 to 5 legal) of 64 sets.
Each entry is one set of one way. Its tag (line address bits 47:12, 36 bits)
and the steering tag are held at the set address in that way's ``tag_ram``
(fakeregfile_64x64). Valid and state bits, the slot and the descriptor number
are in flops. The TXID is ``{way[2:0], set[5:0]}``.

Set index
---------

::

    set = addr[11:6] ^ bitreverse(addr[17:12]) ^ addr[23:18]

Bits are byte-address bits. The reversal maps address bit 12 to index bit 5
and address bit 17 to index bit 0. The tag and the set give back the full line
address, because bits 23:12 are in the tag.

The reversal is there for page-strided traffic. Take 1 KB packets, each at the
start of a 4 KB page, on consecutive pages. Line n (0 to 15) of page p has bits
11:6 equal to n and bits 17:12 equal to p. With a plain XOR the index is n XOR
p XOR a constant, which stays within 16 sets for the 16 pages that share page
bits 5:4. The
128 lines in flight at a 250 ns round trip then share 64 entries, and the rate
falls to about 64 lines x 64 B per 255 ns entry life, 16 to 17 B per core
cycle. With the reversal, page bit 0 flips index bit 5 and page bit 1 flips
index bit 4, so four consecutive pages use four disjoint groups of 16 sets.
Any eight consecutive pages spread their 128 lines over all 64 sets, two per
set. Sequential lines use consecutive sets under either hash.

Entry states
------------

===========  =========================================================================
state        meaning
===========  =========================================================================
``WAIT``     behind an older line to the same address, no request sent
``READY``    no request outstanding, sends one when it gets a pipeline slot
``REQ``      RD_OWN or RD_OWN_DATA sent, GNT not yet processed
``PUSH``     PUSH request sent, data not yet left
``OWN``      GNT processed, so the block owns the line
``STALE``    a snoop took the line, waiting for the GNT and host data of that request
``EVICT``    EVICT sent, waiting for CMP
``LEAVE``    queued to leave or leaving on ``ltx_dat``
===========  =========================================================================

Flags beside the state record whether the write data is in the buffer (and
whether its enables are all set), how many host data beats have returned, a
parked snoop, the number of conflicts (0 to 2), and the two give-back causes
(enables not all set after RD_OWN, host data dropped).

A line's data is ready when its beat is in the buffer and, for RD_OWN_DATA, both
host beats are in the merge queue. An OWN line whose data is ready, or a PUSH
line whose beat is in the buffer, joins the leave queue and moves to LEAVE. The
entry is freed at the edge that puts its second beat into the ``ltx_dat`` port
register, and its slot is released at the same edge. A line with a snoop parked
on it keeps its entry until the answer has been written, so that a younger line
to the same address never sends its request ahead of that answer (the answer
would make the younger request stale).

Lookup pipeline
---------------

The pipeline has two stages, select and decide, and a tag write stage.

Select (one core cycle) chooses one operation and drives the read address of
every tag macro with its set, with no register between. The priority is: a
deferred snoop answer, a snoop, a line action, a new line. A line action is any
request that needs the line address back from the tag macro. These are a
reissue after a conflict, the request of a line leaving WAIT, an EVICT, the new
request after a give-back, and a fallback PUSH request. A new line is
selected only when its set has a free way (counting an allocation in the decide
stage), the lookahead limit allows it and a request credit is free. An
operation that will send a message is selected only while a credit is free for
it.

Decide (one core cycle) has the macro data about 218 ps after the edge. It
compares the tag in every way, compares against the tags whose macro write is
still in flight, reads the state flops and makes the decision. At the end of
the cycle it writes the state flops, the ``ltx_req`` or ``ltx_rsp`` port
register and the tag write register. Decide is also the one stage that
applies every link response (GNT, CMP), every host data beat, every write-data
arrival and the leave progress to the state flops, so a meeting of two events on
one line in one cycle is decided in one place.

Tag write takes one more cycle, and the macro is written at the following edge.
A lookup decided in cycle c has read the macro at the edge that started c. The
tags decided in cycles c-1 and c-2 are not yet in the macro data it sees (a read
at the edge of a write returns the old word). These two tags are held in flops
with their set and way and are compared as well. Without this, a second line to
address X two lookups behind the first misses, takes a second way, and X is in
flight twice.

The state update feeds the next decision through the flops, so the
allocate-versus-snoop loop closes in one cycle. Within one cycle, events see
the state from the start of the cycle, with these precedences:

* A GNT and a snoop decision for the same line make the GNT stale.
* A host data beat and the arrival of that line's write data make the beat
  arrive first, so it is dropped and the line redone.
* A snoop decision and the line's second beat entering the port register see
  the line still valid, so the answer is RSP_I_WB.

Snoop path
----------

An uncontended snoop runs pin to pin without a register between the port and
the tag macros. Edges are core edges, e0 being the edge that samples
``lrx_snp_valid``.

======  =========================  ======================================================
edge    register                   work in the cycle that follows the edge
======  =========================  ======================================================
e0      ``lrx_`` snoop port reg.   set hash of the address, snoop-first select, tag macro
                                   read address
e1      tag macro read, op reg.    macro data, tag compare, in-flight compare, state
                                   decision
e2      ``ltx_rsp`` port register  ``ltx_rsp_valid`` driven at the pin
e3      host                       host samples ``ltx_rsp_valid``
======  =========================  ======================================================

By this count an uncontended snoop takes 3 edges from e0 to e3, against a limit
of 5 (the requirements, Targets). Counted from the host edge that launches the
snoop to the host edge that samples the answer, it is 4 core cycles. A snoop
is uncontended when no deferred answer and no older snoop wait for the select
and an ``ltx_rsp`` credit is free. The testbench prints this count as
``FIGURE snoop_cycles``.

The decide cycle is the tight one. At the slow corner the macro read is taken
as 240 ps (the kit's model gives 218 ps and has no corners, so this figure is
an estimate), which leaves about 690 ps for the compares, the decision and the
setup of the port register after 30 ps of uncertainty and 40 ps of setup.

Snoops hold their receive-buffer entry (four, one per credit) until they are
answered, and the credit pulse follows the answer by one cycle. A credit can
therefore carry at most one snoop every five core cycles, so snoops take at
most four slots in five and line actions and new lines are never starved.

Line rules
----------

These rules decide every outcome in the tracker. "The oldest matching way" is
the one way to an address that is not in WAIT.

* A new line to an address already in flight takes its own way in WAIT, behind
  the youngest line to that address. It moves to READY when that line's entry
  is freed, and only then sends its request. It does not stall the pipeline.
* A snoop is resolved against the oldest matching way.
* A snoop that misses, or hits a line in READY, EVICT or STALE, or a push line,
  is answered RSP_I at once and changes nothing.
* A snoop that hits a line in REQ, or in OWN without its data ready, is a
  conflict. It is answered RSP_I at once, the line goes to STALE, its conflict
  count goes up by one, any host data of that request is dropped, and an EVICT
  not yet sent is dropped too, because the answer already gives the line up.
* A STALE line waits until the GNT and, for RD_OWN_DATA, both host data beats of
  its request have returned, and these are dropped. It then goes to READY and is
  reissued (RD_OWN or RD_OWN_DATA by the rule above). A TXID is therefore never
  reused while a message for it can still arrive.
* A line whose conflict count reaches 2 is sent as a PUSH once its stale
  messages have returned. It needs no ownership and always completes.
* A snoop that hits an owned line that is leaving, or whose data is ready,
  parks on the line. Its answer RSP_I_WB is written as a deferred answer after
  the line's second WB beat has left, so it is always sent in a later cycle than
  that beat.
* Host data for a line whose write data is not in the buffer is accepted and
  dropped. The line waits for its GNT and both beats, gives its ownership back
  (EVICT, CMP) and asks again with RD_OWN_DATA once its write data has arrived.

A snoop makes every request of the block outstanding for that line at the
moment of the answer stale. A request sent after the answer is a new request
and its GNT is not stale. ``REISSUES`` counts reissue requests after a first
conflict and ``FALLBACKS`` counts fallback PUSH requests.

Full set
--------

A new line whose set has no free way stays at the head of the line queue. The
select does not take it until a way of that set is freed, and snoops and line actions
go on meanwhile. The lines behind it wait too, because lines are looked up in
order. This cannot deadlock. Every line already in the tracker is older, so
its beat comes before any beat of the waiting lines, and the lines in the full
set need only the host to finish.

Lookahead
---------

Lookups run at most ``LOOKAHEAD`` lines ahead of the write data. The core
counts lines looked up whose beat has not yet arrived (the count is negative
when data runs ahead), and a new line is selected only while the count is below
``LOOKAHEAD``. The limit keeps the tracker within its size (see Tracker sizing
below) and keeps host data from returning before the write data. The reset
value is 64, the legal range 1 to 64.


Data leaving and merge
======================

Ready lines leave one at a time. The order among them is free, but no ready
line is passed over indefinitely. The leave select takes a line, reads beat 0
and then beat 1 from the buffer on consecutive cycles where ``ltx_dat`` credits
allow, and the read data pass through the merge into the ``ltx_dat`` port
register. No beat of another
line goes between the two beats of a line.

The merge queue holds host data beats of RD_OWN_DATA lines. It is the
``lrx_dat`` receive buffer, eight 256-bit entries, one per credit. A beat stays
in its entry until its merged beat has entered the ``ltx_dat`` port register,
or until it is dropped, and its credit returns in the next cycle. The merge
takes byte i from the buffer where enable i is set and from the host beat
otherwise. The merged line leaves as two WB beats with all enables set.

A merge queue that kept host data for lines without write data could fill up
while the lines holding every buffer slot wait for host data behind it. Host
data for a line without write data is therefore dropped, as the line rules
say, and the merge queue only holds beats whose line has its data.


Completions and configuration
=============================

``desc_intake`` numbers WRITE and PUSH descriptors with a 6-bit sequence
number. The core counts, per descriptor, the lines made and the lines resolved,
a line being resolved when its last beat has left. A descriptor retires when its
last line has been seen, every one of its lines is resolved and every older
write descriptor has retired. The core keeps ``retire_count``, a 7-bit count of
retired write descriptors, and ``cpl_queue`` releases the completion of the k-th
write descriptor once ``retire_count`` has counted past k (modulo 128).

Every descriptor gets a record in ``cpl_queue`` when it is accepted. Records
of configuration and bad descriptors are complete at once, but leave only
behind every older record. The queue holds 32 records, and ``desc_ready`` is 0
while it is full, so at most 32 descriptors wait for their completion and the
6-bit and 7-bit counts never alias.

Configuration descriptors act in the ``clk_dq`` cycle after their transfer. A
CFG_WR to ``LOOKAHEAD`` limits every lookup from a few core cycles later,
including the lookups of older descriptors' lines still in the line queue. A
CFG_RD samples the register in that cycle. The registers and their access
rules are in the interface specification.


Throughput, latency and sizing
==============================

Block latency
-------------

A line occupies its buffer slot from its beat's transfer until the slot can be
taken again. At one line per 2 ns, 128 slots allow a mean slot life of 256 ns.
With the host round trip R, the block's own latency L and the lead D by which a
descriptor's transfer precedes its first beat, the slot life is R + L - D.

L is the sum of two parts. The following table estimates it from the pipeline.
The estimate assumes an idle descriptor queue and line queue, a free way, free
credits, and a host that sends the GNT for an RD_OWN line with no data. The
testbench measures the port-visible parts (descriptor to request, GNT to second
beat), and its figures replace these.

=============================================================  ==========
step, descriptor to request                                    ns
=============================================================  ==========
descriptor transfer into the ``desc_`` port register           0
descriptor queue (``clk_dq``)                                  4
splitter record registers (``clk_dq``)                         8
core crossing register, end of the ``dq_first`` cycle          9
two core pipeline registers toward the tracker                 11
line queue                                                     12
select, tag macro read address sampled                         13
decide, ``ltx_req`` port register                              14
host samples the request                                       15
=============================================================  ==========

=============================================================  ==========
step, GNT to slot reuse                                        ns
=============================================================  ==========
GNT into the ``lrx_`` port register                            0
decide, line owned and queued to leave                         1
leave select, buffer read of beat 0                            2
beat 0 into ``ltx_dat``, buffer read of beat 1                 3
beat 1 into ``ltx_dat``, entry freed, slot released            4
release event register at the next dp edge                     4 to 5
slot back in the free list                                     6 to 7
first beat that can take the slot                              8 to 9
=============================================================  ==========

So L is about 15 + 8.5 = 23.5 ns. R is counted from the edge at which the host
samples the request to the edge at which the block samples the GNT.

Descriptor lead
---------------

Full rate needs R + L - D of at most 256 ns, so D must be at least R + L -
256 ns.

===========  ==========================  ==================================
R            lead D needed at full rate  in whole ``clk_dp`` cycles (lines)
===========  ==========================  ==================================
250 ns       18 ns                       9
255 ns       23 ns                       12
===========  ==========================  ==================================

With no lead (a line's beat transfers in the same cycle as its descriptor),
full rate holds up to R = 256 - 23.5, about 232 ns. This condition applies to
every write kind, and the throughput runs check it at R = 250 ns and, with no
lead, at R = 232 ns.

In a steady stream the splitter makes lines as fast as the data port brings
beats, so every line of a descriptor sees about the same lead as its first.

The lead must also fit under ``LOOKAHEAD``. A line is decided 14 ns after its
descriptor, and its beat's arrival reaches the decide stage D + 4 ns after, so
about (D - 10 ns) / 2 ns lines are looked up ahead of their data. The 23 ns
lead needs a limit of at least 7 lines, well under the default of 64.

Too much lead has the opposite cost. Host data returns 15 ns + R after the
descriptor, and a line whose host data arrives before its write data is redone
(EVICT, CMP and a second request). With the lookahead full, D can reach
2 ns x ``LOOKAHEAD`` + 10 ns, so with a host faster than about 2 ns x
``LOOKAHEAD`` the limit should be lowered to about R / 2 ns lines.

Tracker sizing
--------------

An entry is taken at the decision (14 ns) and freed when the second beat
leaves, 4 ns after the GNT, so it lives R + 5 ns when the data is in time. At
one line per 2 ns that is about 128 lines in flight at R = 250 ns and 130 at
R = 255 ns. As an upper bound, every entry either holds a slot or is a line
looked up ahead of its data, so at most 128 + ``LOOKAHEAD`` = 192 entries are in
use. This fits 64 x 3 = 192 entries exactly, which is why 3 ways is the least
and 64 the largest lookahead.

=================  ==========  ==============================================
``TRACKER_WAYS``   entries     ways per set taken by sequential lines, 250 ns
=================  ==========  ==============================================
3                  192         2 of 3
4                  256         2 of 4
5                  320         2 of 5
=================  ==========  ==============================================

The 4-way size keeps two spare ways in every set for sequential traffic, which
covers the uneven spread of page-strided packets and the second copy of a line
shared by two packed descriptors.

Descriptor limit
----------------

At most 32 descriptors wait for their completion. A descriptor of n lines lives
from its transfer to the transfer of its completion for about R + 33 ns +
2 ns x (n - 1) (request 15 ns, last beat 4 ns after its GNT, retirement and the
completion path about 14 ns). At full rate one arrives every 2n ns. Keeping 32
or fewer in flight at R = 250 ns therefore needs an average of about 4.5 lines
(about 290 B) per descriptor. Shorter descriptors are limited by this count
before anything else, for example to about 14 B per core cycle for aligned
128 B descriptors. The 6-bit sequence number would allow up to 63 in flight,
which would bring the average down to about 2.3 lines. This is an open item of
the design review.

Host data credits
-----------------

When every line is RD_OWN_DATA, ``lrx_dat`` runs one beat per core cycle, so
each of the eight credits must come back within eight cycles. A host beat
sampled at edge h0 whose GNT is already in enters ``ltx_dat`` merged at h4 and
its credit is seen by the host at h6. The host must therefore answer a credit
with a beat that the block samples within two core cycles, and send the GNT no
later than the data. The testbench's host model does both.

Queue sizes
-----------

==================================  ==================  =========================================
queue                               size                when full
==================================  ==================  =========================================
descriptor queue (``desc_intake``)  4 write descr.      ``desc_ready`` is 0
completion queue                    32 records          ``desc_ready`` is 0
line queue                          8 lines             ``line_room`` is 0, the splitter waits
arrival queue                       128 slots           cannot overflow (one entry per slot)
slot free list                      128 slots           empty: ``wdata_ready`` is 0
snoop receive buffer                4 snoops            host holds no credit
``lrx_rsp`` receive buffer          8 messages          host holds no credit
merge queue (``lrx_dat`` buffer)    8 beats             host holds no credit
in-flight tag compare               2 tags              never (one per cycle)
==================================  ==================  =========================================

Packed, unaligned short descriptors
-----------------------------------

Descriptors that share a line (packed back to back at an offset inside a line)
make the younger copy of the shared line wait for the older one, which costs a
second round trip on that line. This case does not reach full rate and is
listed as open in the design review, with its arithmetic.


Clocks and modes
================

============  ========================  ===========  =====================================
clock         source                    period       phase
============  ========================  ===========  =====================================
clk_core      west-edge pin             1.0 ns       root
clk_dp        divider ``dp_div``        2.0 ns       rising edges on core rising edges
clk_dq        divider ``dq_div``        4.0 ns       every rising edge is a clk_dp rising
                                                     edge
============  ========================  ===========  =====================================

``dp_div`` toggles every core cycle. ``dq_div`` toggles in the cycles in which
``dp_div`` rises, that is while ``dp_div`` is 0. Both are flops on
``clk_core`` beside the ``clk_core`` pin. Each drives a ``clock_mux`` that
selects ``clk_core`` when ``scan_mode`` is 1, and the generated clocks are
defined on the mux outputs, as divide-by-2 and divide-by-4 of ``clk_core``. All
four states of the two dividers are points of the sequence, so no start state
is illegal.

``phase_dp`` is 1 in every core cycle that starts with a ``clk_dp`` rising
edge, and ``phase_dq`` in every core cycle that starts with a ``clk_dq`` rising
edge. They are core registers loaded with the dividers' next state, so
``phase_dp`` equals ``dp_div`` and ``phase_dq`` equals ``dp_div & dq_div``. The
transport engine uses them to keep its 500 and 250 MHz clocks in phase with
ours. The core units get the same signals as the strobes ``dp_first`` and
``dq_first``.

======  ==========================================  ===========================
mode    clocks                                      held by case analysis
======  ==========================================  ===========================
func    clk_core 1.0, clk_dp 2.0, clk_dq 4.0 ns     ``scan_mode`` 0, ``scan_en`` 0
shift   clk_core 10 ns on every flop                ``scan_mode`` 1, ``scan_en`` 1
======  ==========================================  ===========================

Setup uncertainty is 30, 60 and 120 ps on the three clocks and hold uncertainty
8 ps, with 5% OCV (the requirements, Clocks and modes). Every flop is a scan
flop, the dividers' and synchronizers' own included. About 20 chains of at most
600 flops are stitched by location and never mix functional clock domains.
Clock gates (``clock_gate``) take ``scan_en`` on their test enable. They gate
the wide registers that load only on a transfer, such as the port data
registers and the merge queue entries.

Crossings
---------

There are no synchronizers between the three clocks. Every crossing goes from a
register in one domain to a register in the other and is timed at one core
period, with no multicycle or false path.

====================  ==========================================  ==========================================
direction             signals                                     rule
====================  ==========================================  ==========================================
dq to core            line records (two lanes),                   the dq register changes at a dq edge, and
                      ``cfg_lookahead``                           the core takes it at the end of that core
                                                                  cycle (enable ``dq_first``)
dp to core            ``arrive_valid``, ``arrive_slot``,          as above with ``dp_first``, one report per
                      ``arrive_full``                             dp cycle
core to dq            ``line_room``, ``retire_count``,            the core register is written only at
                      ``stat_inflight``, ``stat_reissues``,       core edges that are dq edges and held for
                      ``stat_fallbacks``, dq domain reset         the dq cycle
core to dp            ``release_valid[1:0]``, ``release_slot0``,  the same at dp edges, up to two slots per
                      ``release_slot1``, dp domain reset          dp cycle
dp to core (macro)    buffer contents                             written at a dp edge, read no earlier than
                                                                  the core edge after the arrival report
====================  ==========================================  ==========================================

``line_room`` is 1 when the line queue can take two more lines beyond every
pair already between the splitter and the queue, including the pair the
splitter may issue at the same edge. The line queue holds 8 lines.

The divided clocks have about 180 to 200 ps of tap buffer, divider flop and mux
ahead of their trees. The trees are therefore built to their own limits
(350 ps for ``clk_core``, 420 ps for the divided clocks, the requirements,
Targets) and not balanced to one arrival. The divided clocks then arrive up to
about 70 ps after ``clk_core``. A path from a divided register to a core
register loses that much setup, so it has about 900 ps less the register
delays. A path from a core register to a divided register has to be held for
the offset plus the 8 ps hold uncertainty, so it gets hold buffers. There are
about 100 such bits (the release, retire and statistics registers and the
two domain resets). The path-class table of the hand-off states the offset
measured on the tree.

The reset pins are asynchronous. Each drives only the first flop of its
``reset_sync``, and that input is the one timing exception, with the reason
written in the constraints.


Resets
======

Every flop has a synchronous reset or none. The three reset pins are
synchronized on ``clk_core`` by two-flop ``reset_sync`` instances, and the
sequencer in ``clock_reset`` makes every domain reset from them. The dp and
dq domain resets are core registers re-registered once in their own domain.

==============================  ==============================================================
reset                           effect
==============================  ==============================================================
``rst_core_n`` alone            core domain reset at once (after the synchronizer), dp and dq
                                domains forced into reset. After 16 core cycles the dividers
                                are held low. At release both dividers start on one core edge,
                                in phase, the core domain leaves reset at that edge, and the dp
                                and dq domains stay in reset for 16 more core cycles. The block
                                forgets every transaction, so the host link must be reset with
                                it.
``rst_dp_n`` or ``rst_dq_n``    both transport domains (dp and dq) go into reset and the core
alone                           domain flushes. The transport domains leave reset 16 core
                                cycles after both pins are high and the flush has ended.
                                The dividers keep running.
both transport pins             as one transport reset, held while either pin is low
``rst_core_n`` with either      as ``rst_core_n``. A transport pin still low after the core
transport pin                   reset keeps the transport domains in reset, and the flush
                                (of an empty tracker) ends at once.
==============================  ==============================================================

While a domain is in reset its ports accept nothing. ``desc_ready`` and
``wdata_ready`` are cleared at the same edge as the domain's re-registered
reset, which is one cycle of that clock before the domain's other flops are
reset, and they rise again only after the domain has left reset. ``cpl_valid``
is 0 over the same span. The core-domain counters (``INFLIGHT``,
``REISSUES``, ``FALLBACKS``) are reset by ``rst_core_n`` only, and
``LOOKAHEAD`` by any reset of the dq domain.

Minimum lengths
---------------

The minimum at each pin is 4 core cycles. A pin low for 4 ns spans at least
three sampling edges of the synchronizer with full setup and hold margin, and
one clean sample is enough, because the sequencer then runs its sequence to the
end whatever the pin does. The sequencer, not the pin, stretches each domain
reset to what that domain must clear.

=====================  =============================================  ==============================
domain reset           what it must clear                             length given by the sequencer
=====================  =============================================  ==============================
core                   every core flop (one edge), the link           from the synchronized pin
                       credits and receive buffers, and the wait      until the dividers start, at
                       for the dividers to stop                       least 17 core cycles
dp and dq (core        the re-register flop and then the domain's     16 core cycles (four
reset)                 flops, at two ``clk_dq`` edges (8 core         ``clk_dq`` edges) before the
                       cycles) before the dividers stop, and again    dividers stop, and 16 after
                       after they start                               they start
dp and dq (transport   the same two ``clk_dq`` edges, the port        from the synchronized pin
reset)                 handshakes (ready cleared first), every        until 16 core cycles after
                       line of the tracker through the flush          the pins are high and the
                                                                      flush has ended, at least
                                                                      20 core cycles
=====================  =============================================  ==============================

A 4-cycle pulse on ``rst_core_n`` therefore holds the core domain in reset for
at least 17 core cycles and the transport domains for at least 33. The first
descriptor or beat after a reset is accepted at the first edge where ready is
1, no earlier than 20 core cycles after the dividers start (or after the
transport reset is released).

A reset can start in any cycle, including the cycle in which a crossing
register changes. Every event that the core has taken before the flush starts is
handled normally and then flushed. Every line record and arrival report that
reaches the core after the flush has started is dropped, and the core sends no
slot release into a domain in reset. The dp free list restarts with all 128
slots, and ``retire_count`` and the descriptor numbering restart at 0.

Flush
-----

The flush starts in the first core cycle in which the synchronized
``rst_dp_n`` or ``rst_dq_n`` is low. Write data held in the buffer is lost,
descriptors in the queues are dropped, and completions of lost descriptors are
never sent. The tracker releases every line on the link without its data, in a
way that leaves the host with no waiting requester and the block with no TXID
in use.

================================================  ============================================
line                                              flush action
================================================  ============================================
in the line queue, or in WAIT or READY            freed, nothing is sent
REQ                                               waits for the GNT and any host data, then
                                                  EVICT and CMP, then freed
owned, no beat left                               waits for any host data still due, then
                                                  EVICT and CMP, then freed
owned, no beat left, snoop parked                 the snoop is answered RSP_I and the line is
                                                  freed, since the answer gives the line up
STALE                                             waits for its stale messages, then freed
EVICT                                             waits for CMP, then freed
push line, request sent, no beat left             both PUSH_DATA beats with all enables 0,
                                                  then freed
first beat left                                   the second beat from the buffer (merged for
                                                  RD_OWN_DATA), a parked snoop answered
                                                  RSP_I_WB, then freed
================================================  ============================================

Snoops are answered by the normal rules during the flush, except that no line
becomes ready to leave, so a snoop that hits an owned line whose first beat has
not left is answered RSP_I at once. The flush ends when the tracker is empty
and ``flush_done`` is 1. It takes about two round trips at most (a GNT, then an
EVICT and its CMP), longer if the host holds back credits.


Floorplan
=========

The block is hardened flat as ``aqaba_wpa``. The outline is a 5:2 rectangle with
its long side south, at 52% starting utilization (the requirements, Interfaces
and outline).

==============================================  ===============  ====================
item                                            estimate         source
==============================================  ===============  ====================
scan flops, 10,600 at 0.36 um2                  3,816 um2        planning estimate
other cells, 38,000 at 0.09 um2                 3,420 um2        planning estimate
cells, rounded                                  7,300 um2
9 x fakeregfile_128x64, 8.36 x 33.60 um         2,528 um2        macro LEF
4 x fakeregfile_64x64, 8.36 x 28.00 um          936 um2          macro LEF
total                                           10,764 um2
core at 52%                                     20,700 um2
5:2 outline                                     228 x 91 um
==============================================  ===============  ====================

The cell figure is the planning estimate, and the trial synthesis replaces it.
Outside the macros the cell density starts at 7,300 / (20,748 - 3,464), about
42%, and about 50% once the macro channels are left out.

Macros
------

The 13 macros form one row along the north edge, behind the logic that feeds
them. Every signal pin of these macros is on one long edge (the west edge in R0)
on M4. They are placed in facing pairs, one ``MY`` and one ``R0``, so that the
pin edges of a pair share one channel of about 12 um, with room for the hold
buffers on their pins. The row is 13 x 8.36 um of macros plus 7 channels of
12 um (six pairs and the single buffer macro), about 193 um of the 228 um edge
before any halo. The row ends at the east edge, so it spans about x = 35 to
228 um, and the north-west corner is left to the dq logic and the dividers.

The nine buffer macros (four pairs and a single, about x = 35 to 170 um) sit
above the boundary between the ``wdata_`` and ``ltx_`` pin segments, so the 576 write bits come up from the
south and the read data go down to ``ltx_dat``. The four tag macros (two pairs, about
x = 171 to 228 um) sit in the north-east above ``ltx_`` and ``lrx_``, so the snoop path from the
``lrx_`` port register to the macro address and from the macro data to the
``ltx_rsp`` register is short. The dq logic sits in the south-west near its
pins and the dividers, and the line records reach the tracker through the core
pipeline registers placed along the way.

Pins
----

The south edge carries 1,495 signal pins, west to east in the spine's order:
``desc_``, ``cpl_``, ``wdata_``, ``ltx_``, ``lrx_``. Inside each group the
control signals (valid, ready, credit) come first at the west end, then the
buses of the sub-channels in the order of the interface tables, each least
significant bit first. Pins alternate between M5 and M7. One committed pin-order
file is read by both the pin script and the floorplan check.

=========  ======  ==================  ======================================
group      pins    span (um)           contents
=========  ======  ==================  ======================================
desc\_     130     0 to 19.8           valid, ready, 128 data
cpl\_      66      19.8 to 29.9        valid, ready, 64 data
wdata\_    578     29.9 to 118.0       valid, ready, 512 data, 64 enables
ltx\_      386     118.0 to 176.9      req 72, rsp 12, dat 302
lrx\_      335     176.9 to 228.0      rsp 13, dat 268, snp 54
=========  ======  ==================  ======================================

Spread over 228 um the pins are 152 nm apart, so each layer has a pin every
305 nm. That is one track in 6.4 on M5 (48 nm pitch) and one in 4.8 on M7
(64 nm pitch). Clock, reset, scan and phase pins (48 in all) are on the west
edge, with ``clk_core`` next to the dividers.

Power
-----

M1 and M2 carry the follow-pin rails. M5 and M6 straps run over the rows and
across the macros, whose supply pins are M4 stripes. An M8 and M9 mesh carries
the block's supply pins. Signals stay on M1 to M7. Static IR drop is judged at
the workload's power with 4 mW per 128x64 macro and 2.5 mW per 64x64, so the
macros draw 46 mW. The limit is 3% per rail (21 mV at 0.7 V), and since the
block is one flat level, all of it belongs to this level.
