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
round trip stays under 256 ns (the requirements, Function). Here we derive the
sizes that make that true and the conditions under which it holds. What is seen
at the ports, with the formats and the outcome wherever two requests meet, is in
the interface specification.


Data flow
=========

A descriptor enters on ``desc_`` at 250 MHz and is split into lines. The
splitter makes up to three lines per ``clk_dq`` cycle, 48 B per core cycle,
which is more than the write data brings, so the lookups can run ahead of it.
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
``desc_intake``           clk_dq        descriptor port, decode, configuration registers and
                                        read-back
``line_splitter``         clk_dq        descriptor queue, line records, up to three per cycle
``cpl_queue``             clk_dq        completion records in descriptor order, CFG_RD values
``wdata_intake``          clk_dp        write-data port, slot free list, buffer writes
``data_buffer``           dp / core     nine ``buffer_ram`` (fakeregfile_128x64)
``line_tracker``          clk_core      line queue, front buffer, lookup pipeline, ``tag_ram``
                                        macros, entry flops (``line_entry``), order queue, park
                                        table, snoop resolution, completion accounting
``link_tx``               clk_core      ``ltx_`` port registers, credit counters, data
                                        scheduler, slot release queue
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

Splitter lanes
--------------

The splitter issues up to three line records per ``clk_dq`` cycle, and only
when the core's ``line_room`` is 1. Lane 0 carries the next line of the
current descriptor. Lane 1 carries the line after it. When the current
descriptor ends on lane 0, lane 1 takes the first line of the next write
descriptor, if that descriptor is in the splitter's queue at that edge. The
queue holds eight write descriptors, because with four, lane 1 was left empty
in some streams. Lane 0 is always the older line, and lane 1 is never valid
without lane 0. Each record carries the line address, the push and full flags,
the steering tag, the descriptor's sequence number (0 to 95) and a flag for the
first line of its descriptor. Beside the records goes one line count (1 to 65),
that of the descriptor that starts on lane 1 if one does, else that of lane 0's
descriptor. Both lanes start a descriptor only when lane 0's descriptor has one
line, so one count serves both, and the retire table takes 1 for lane 0 then.
The count is meaningful only beside a first-line flag. When lane 0 starts a
one-line descriptor and lane 1 starts nothing, the count carries the next queue
entry's length, and the retire table again takes 1 for lane 0.

When the current descriptor has three lines or more left, a third line follows
on lane 1, the line after it. Its record crosses as two flags (valid, full),
and the core forms the rest from lane 1's record, with the line address
one higher. The third line never starts a descriptor, so it needs no record of
its own. For example, a 4 KB descriptor starting 32 B into a line (65 lines)
leaves the splitter in 22 cycles instead of 33.

A descriptor that transfers at ``clk_dq`` edge e has its first line record in
the splitter's output registers at e + 8 core cycles, the core takes it into
the line queue at e + 9, and it reaches the front buffer at e + 10.

Without the pairing of lane 1, aligned 192 B descriptors would take two cycles
for three lines. With it, back-to-back descriptors of any length give two lines
per cycle, and three while the current descriptor has three or more left.
One-line descriptors are the exception. The descriptor port takes one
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
A beat is written into all nine macros at its slot in one ``clk_dp`` cycle. The
data macros are written in whole words with their bit mask tied high, and the
mask macro holds the enables, so a byte whose enable is 0 holds whatever the
beat carried and is never used. A half line is read per core cycle (macros 0 to
3 for beat 0, 4 to 7 for beat 1, with the mask macro), so one read per cycle
matches the 256-bit link.

Slots come from a free list in ``wdata_intake``, kept as a 128-bit map with a
count beside it. The lowest free slot is reserved ahead of the next beat, so
slot 0 is the first one used after a dp reset. A beat that transfers at
``clk_dp`` edge e is written at e + 2 core cycles, its arrival report is
registered at the same edge, and the core takes the report at e + 3. The core
returns up to two slots per ``clk_dp`` cycle once it has read the line's last
half. ``wdata_ready`` is raised only while a slot is sure to be reserved for
the beat that may transfer next. A slot is held only from its data's arrival
to its departure, so a line that waits (for a round trip, behind an older line
or after a conflict) holds only its own slot and stalls no other line.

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
(fakeregfile_64x64), as the 64-bit word ``{12'b0, steer[15:0], tag[35:0]}``.
Valid and state bits and the slot are in flops. The TXID
is ``{way[2:0], set[5:0]}``.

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
bits 5:4. The 128 lines in flight at a 250 ns round trip then share 64 entries,
and the rate falls to about 64 lines x 64 B per 258 ns entry life, about 16 B
per core cycle. With the reversal, page bit 0 flips index bit 5 and page bit 1 flips
index bit 4, so four consecutive pages use four disjoint groups of 16 sets.
Any eight consecutive pages spread their 128 lines over all 64 sets, two per
set. Sequential lines use consecutive sets under either hash.

Entry states
------------

===============  ===========================================================================
state            meaning
===============  ===========================================================================
``FREE``         no line
``WAIT``         behind an older line to the same address, no request sent
``ISSUE``        a message must be sent that needs the line address from the tag macro:
                 the request of a line leaving ``WAIT``, a reissue, a give-back EVICT, or
                 the request that follows a CMP
``REQ``          RD_OWN, RD_OWN_DATA or PUSH sent, waiting for the GNT and host data (or,
                 for a push, for the write data)
``READY``        owned (or a push) with its data ready, waiting to leave
``SEND``         taken by the data scheduler, leaving on ``ltx_dat``
``STALE``        a snoop took the line, waiting for the GNT and host data of that request
``EVICTING``     EVICT sent, waiting for CMP
===============  ===========================================================================

Flags beside the state hold the line's kind (full, partial or push), whether
its write data is in the buffer, whether its GNT and how many host data beats
are still due, a pending give-back, whether a conflict has been seen, a parked
snoop, and whether a younger line to the same address waits behind it.

A line's data is ready when its beat is in the buffer and, for RD_OWN_DATA, both
host beats are in the merge queue. A line is freed after its second beat has
entered the ``ltx_dat`` port register, and its slot is released when that half
is read. A line with a snoop parked on it keeps its entry until the cycle after
its answer has been written, so that a younger line to the same address never
sends its request ahead of that answer (the answer would make the younger
request stale).

Lookup pipeline
---------------

The pipeline has four stages: select, compare, decide and write. Each cycle
starts one operation and every stage takes one core cycle. The tag macro is
written one edge after the decision, and the entry flops one edge after that.

Select chooses one operation and drives the read address of every tag macro
with its set, with no register between. The priority is: a snoop, then a line
action, then a held line, then a new line. A line action is any message that
needs the line address back from the tag macro, which is every message of a
line in ``ISSUE``: a reissue after a conflict, the request of a line leaving
``WAIT``, an EVICT, the request after a CMP, and a fallback PUSH request. The
link credit for the message is reserved in select, counting the operations
already in compare and decide, so an operation that will send a message is
selected only while a credit is free for it. During a flush a line action is
selected without a request credit as well, because giving up a ready line sends
no request, and the parked snoop that it answers must not wait for one. A line
action that then needs a request but holds no credit is dropped in decide, and
the service picker offers its line again. The ``ltx_req`` credit counter takes
a request's credit one cycle after the request enters its port register, so
select also counts a request in that register. A new line is also held back
while the lookahead limit is reached. Select never takes an operation whose set
is the set of the operation in compare (see Same-set spacing below). Such an
operation waits, and the next one in priority order can go instead. At the end
of the cycle select also registers its set as a one-hot decode, one copy per
way, for the compare stage.

The choice is built so that few gates lie between the stage registers and the
macro address. Compare and decide each keep the kind of their operation in two
flops of their own (a snoop, or an operation that holds a request credit), and
the credit tests compare each counter with the constants 0 to 3, so no adder
or opcode decode sits in front of the choice. Each candidate is first
qualified alone: the line action when its set is not in compare, the held line
when it is awake and no held line is in compare or decide. The set sent to the
macros and the line record are chosen by these terms and not by the full
priority chain. They agree with it whenever their operation is taken, because
every candidate after the snoop needs the same request credit (in a flush, when
a line action can go without it, no held or new line is taken), and in a cycle
that starts nothing the address does not matter. Only the operation's valid
and kind wait for the whole chain. Compare registers the snoop address and the
line record in every cycle and takes one of them by its operation's kind. The
macros read in every cycle in which some candidate is present, so the read
enable does not wait for the choice either. These are ways of building the
priority above and change no choice.

The service picker masks its offer in the cycle in which select takes it,
because the line's request falls only when the write stage reaches the entry.
It runs its search twice, once as if its
offer were taken, and the late take only selects between the two results at
the picker's registers.

Compare has the macro data about 218 ps after the edge. It compares the tag in
every way with the macro word, or with a tag whose macro write is still in
flight (see below), and registers the match of each way. For a line action it
registers the line's tag and steering tag from the macro word of its way. In
parallel it reads the flags of the set's entries through a 64:1 select per
way, driven by the one-hot set register, and registers them together with the
events of the same cycle that touch the set (GNT, CMP, host data beat, write
data arrival, data scheduler take, line leaving, parked answer reaching its
entry, the flush) and the write stage's command for the set, if there is one.

Decide works from registers only. It first brings the gathered flags of each
way forward by one cycle, applying the registered command and events with the
same rules as the entry itself, so that it sees every entry of the set as it
stands at the start of the decision cycle. Then it makes the decision, and at
the end of the cycle it writes the ``ltx_req`` or ``ltx_rsp`` port register, the
tag write register, the order queue, the hold table, the park table and the
write stage. Link responses and data events of the decision cycle itself are
handled as before. A line that leaves in the decision cycle is not matched, nor
is a line whose parked answer was written in the cycle before, and the rules of
the entries below settle the rest. A line whose parked answer is written in the
decision cycle is not matched by a snoop, but a new line still matches it (see
Order within a cycle).

A new or held line never reaches decide in the cycle after a flush cycle,
because the flush cancels it in compare. Its decision (set full, free way, line
to wait behind, hold) therefore takes the validity of each way in a short form
that leaves the flush out. A way is free at the start of the decision cycle
when it was free in the compare cycle and no allocation, line action, conflict
or take reached it, or when it left or had its parked answer taken without a
parked snoop left on it, or when a line action gave up a ready line with a
parked snoop. This is the full rule of the entry with the flush taken out, and
it is a few gates deep, far less than the full phase. Snoops and line actions
still use the full phase.

Write holds the decision as a command for at most one entry of each way
(allocate, follow, park, conflict, cancel of a give-back, or request sent),
with its own one-hot set registers, one copy per way. Each command bit drives
the 64 entries of one way, so every entry input and every clock gate enable in
the entries comes from a register through one gate. The entry applies the
command at the end of the write cycle, one cycle after the decision.

A register that would reach the entries of a whole way, or of every way, is
copied once for each group of 16 entries and each copy is loaded exactly as the
original. The copies are the flush, the park, conflict and cancel commands, the
way of the line that an allocated line waits behind, and the arrival queue's
event flag. One more flag per group says whether the write stage's park lands
on the line that leaves in the same cycle. Only one line leaves per cycle, so
this flag replaces the look that each line of the leaving line's set took at
its neighbours' park commands. Arrival events are decoded twice, once for the
arrival queue's event and once for a beat kept by a held line, and each group
takes one of the two by its own copy of the queue's flag.

Up to two new lines can be in compare and decide at once, and select takes the
line queue record after them (the head, the next or the third line). Select
reads these records from the front buffer, four records in flops at the head
of the line queue, and never from the queue's own entries (see Front buffer
below). A new line leaves the line queue when decide takes it. A new line
whose set turns out to be full in decide, with the hold table full, is not
taken from the line queue. The line behind it in compare is cancelled in the
same cycle, and the new line that select took in that cycle is cancelled one
cycle later, so select never waits for the decision. All of them look up again
in order, and a line that waits for a full set is tried every third cycle. A
flush cancels a new line in compare in the same way. Select counts the new
lines in compare and decide that will not be cancelled from two registers,
which are loaded at the end of each cycle with that cycle's cancel, so the
cancel does not run through select into the macro address. A new line is
counted in compare when select took it in the cycle before and that cycle's
cancel did not hit it, and in decide when it was counted in compare in the
cycle before and neither the flush nor that cycle's cancel took it, which is
the count the stages themselves give. A record's set is hashed as the record
moves from the line queue's head into the front buffer, which keeps it beside
the record, and the front buffer compares the set of each of its first three
records with the set in compare before the count picks one. The
lookahead limit is also kept less one and less two in registers loaded with
it, so the count chooses among three compares and no adder stands in front of
them. The held lines' sets are compared with compare's set in the same way,
before the retry choice picks one.

Front buffer
------------

The line queue takes the records from the splitter and is placed beside it, at
the west edge of the core, while select, the snoop port and the tag macros are
at the east edge. When select read the queue's head, next and third records
directly, its choice crossed the core twice in one cycle, out to the queue's
head row and set compare and back to the priority chain (design review R37).
The queue's first four places are therefore flops of their own, the front
buffer, and select reads these alone. Its choice then crosses the core at most
once, from the front buffer's valid bits and sets to the priority chain.

=================  ===============================================================
register           content
=================  ===============================================================
slots 0 to 3       line record and its set, slot 0 the oldest line
valid              one bit per slot, filled from slot 0 upwards
=================  ===============================================================

In every cycle in which the queue holds a record and slot 3 is free, the
queue's head record moves into the lowest free slot. That choice reads only
the queue's count and the front buffer's valid bits, so the move has a whole
cycle to cross the core. A record therefore reaches select one cycle after it
enters the queue (1 ns of block latency, see Block latency). When decide takes
the line in slot 0, the slots shift down by one in the same edge. Select reads
slot 0, 1 or 2, after the new lines in compare and decide, so with four slots
the slot freed by a decision is refilled before select needs it, and a new line
can still start in every cycle while the queue holds lines.

A line that waits for a full set with the hold table full stays in slot 0,
which is the head of the line queue, and the lines behind it wait with it. A
flush or a reset empties the front buffer together with the queue.
``line_room`` counts the queue's own entries, so the splitter can run up to four
lines further ahead than without the front buffer.

The parked answers of snoops (RSP_I_WB) do not pass through select. They wait
in a park table of four and are written into the ``ltx_rsp`` port register in a
cycle in which decide holds no snoop, and only while a credit is left beyond
the one held for a snoop in compare.

Two events reach every entry from decode registers of one flop per set and one
per way, so only the AND of two register outputs sits between a shared
register and the entry flops, as for the link's events. A decode register of
one flop per entry would need 512 flops for the two events against 136. The
line that leaves is decoded from the data scheduler's data stage into these
registers at the same edge at which its TXID enters ``done_txid``, so the leave
lands in the same cycle as before. A parked answer is decoded at the edge that
writes it into ``ltx_rsp``, because the choice to write it depends on the
operation in decide, and the entry takes it one cycle later. That is why decide
also ignores a line whose answer was written in the cycle before. A line
waiting behind a leaving line reads the parked flag of the leaving entry
directly, since both are in one set, and that leave does not release it when
a snoop is parked on the line or a park lands on it in that cycle.

Same-set spacing
----------------

The flags that decide uses were gathered one cycle earlier, and the previous
decision has not yet reached the entries. Decide corrects the flags for
everything that reached the entries in the compare cycle, which includes the
command of the decision two cycles back, but it cannot see the decision of the
previous cycle. Select therefore never takes an operation of the set that is in
compare. Two operations of one set are decided at least two cycles apart, and
the later one sees the earlier one's command through the correction. For
example, a line to X selected in cycle t is decided in t+2 and reaches its
entry in t+3. A second line to X has the same set, so it is not selected in
t+1, while the first is in compare, but in t+2 at the earliest. It gathers in
t+3, when the first line's command is the write stage's command for the set, and
is decided in t+4 as a line behind the first. Its tag compare in t+3 finds the
first line's tag in the write register.

The spacing costs one select slot each time two operations of one set come
back to back. Consecutive lines of a stream use consecutive sets, so it mostly
hits the two copies of a line that packed descriptors share. ``test=workload``
measures 31.83 B per core cycle with it (bench run of the four-stage lookup),
the same figure as the three-stage lookup, and 21.24 B per core cycle for the
packed 128 B descriptors (bench on 7948961 and later), against 21.33 before. A snoop of the set in compare
waits one cycle (see Snoop path).

The correction does not follow a line in ``WAIT`` whose older line leaves in
the compare cycle. The decision then still sees the line in ``WAIT``, where in
fact it is in ``ISSUE`` with nothing sent. Both give the same outcome. A snoop
answers RSP_I either way and changes nothing, a new line sees the line as
valid either way, and a line action cannot have been picked for the line yet,
because the service picker needs two cycles to offer a line.

Tags in flight
--------------

A lookup decided in cycle d drove the macro read address in cycle d-2. A read
at the edge of a write returns the old word, so the tags decided in cycles
d-1, d-2 and d-3 are not in the data it sees (the tag of d-3 is written at the
edge of the read). The spacing rules out the same set in d-1. Two registers
hold the other tags with their set and way: the write register, whose tag the
macro takes at the next edge, and the written register, which holds the tag one
cycle longer. Compare checks the write register (then holding the tag of d-2)
and the written register (d-3), the newer winning. Without these compares, a
second line to address X two or three lookups behind the first misses, takes a
second way, and X is in flight twice.

A line action's tag is read from the macro with no compare against the tags in
flight. This is safe because a line enters ``ISSUE`` no earlier than the end of
the write cycle of its own decision, and the service picker offers it two
cycles later, so its read comes after its tag's write.

Order within a cycle
--------------------

An entry applies, in this order, the write stage's command, the data and link
events of the cycle, and then the data scheduler. The result is the one it
would have had if the command had landed at the end of the decision cycle,
followed by the events of the write cycle. Within the decision cycle, events see
the state from the start of the cycle. The following precedences hold.

* A GNT and a snoop decision for the same line make the GNT stale, and so does
  a GNT in the write cycle. A GNT taken in the decision cycle has already
  cleared the entry's wait when the conflict lands, so the command carries it
  and the entry gives that GNT back like a later one.
* A line that the events of the decision cycle have made ready is not offered
  to the data scheduler while its conflict is in the write stage, and takes no
  host data beat in that cycle.
* A host data beat and the arrival of that line's write data make the beat
  arrive first, so it is dropped and the line gives its ownership back.
* A snoop decided in the cycle in which a line is freed misses that line. Its
  RSP_I still leaves in a later cycle than the line's second beat.
* A snoop that parks on a line whose second beat enters the port register in
  the write cycle keeps the line, and that leave does not release the line
  behind it.
* A new line decided in the cycle in which an older line to its address is
  freed does not wait behind it, and sends its request at once. If the older
  line is freed in the write cycle, the new line lands in ``WAIT`` and leaves it
  in the same edge.
* A new line decided in the cycle in which the parked answer of an older line
  to its address is written waits behind that line. It lands in ``WAIT`` in the
  write cycle, in which the older entry takes the answer, and leaves it at the
  same edge, so its request goes out later as a line action. At the ports, the
  younger line's request is in the ``ltx_req`` port register in a later cycle
  than the RSP_I_WB in the ``ltx_rsp`` port register, as the interface requires.
  Sent at once, the request would have been in the same cycle.
* A line allocated with its write data already paired takes the arrival event
  in the write cycle, together with the allocation.
* A line action whose line's beat arrives in the decision cycle with an enable
  clear is sent as RD_OWN_DATA.

Snoop path
----------

An uncontended snoop runs pin to pin without a register between the port and
the tag macros. Edges are core edges, e0 being the edge that samples
``lrx_snp_valid``.

======  =========================  ======================================================
edge    register                   work in the cycle that follows the edge
======  =========================  ======================================================
e0      ``lrx_`` snoop port reg.   set hash of the address, snoop-first select, tag macro
                                   read address, one-hot set
e1      tag macro read, op reg.    macro data, tag compare, compare with the write and
                                   written registers, entry flags of the set gathered
e2      match and flag registers   flags brought forward, state decision
e3      ``ltx_rsp`` port register  ``ltx_rsp_valid`` driven at the pin, entry command
                                   in the write stage
e4      host                       host samples ``ltx_rsp_valid``
======  =========================  ======================================================

By this count an uncontended snoop takes 4 edges from e0 to e4, against a limit
of 5 (the requirements, Targets). Counted from the host edge that launches the
snoop to the host edge that samples the answer, it is 5 core cycles. A snoop
is uncontended when no older snoop waits, an ``ltx_rsp`` credit is free
beyond those held for the snoops already in compare and decide, and the
operation in compare is of another set. A snoop of the set in compare waits one
cycle, never more, because the operation that select takes beside it is of
another set again. That case takes 5 edges, 6 core cycles from the host's
launch. The snoop receive buffer (four entries) is bypassed while it is empty,
so an uncontended snoop goes from the port register straight to select. The
testbench prints this count as ``FIGURE snoop_cycles``.

The compare cycle holds the fixed compare of the requirements. At the slow
corner the macro read is taken as 240 ps (the kit's model gives 218 ps and has
no corners, so this figure is an estimate), which leaves about 690 ps for the
tag compares and the setup of the match register after 30 ps of uncertainty
and 40 ps of setup. The flag gather runs beside it from the one-hot set
register. Decide starts from registers (the match, the flags, the registered
events and the write register) and ends at the port registers and the write
stage, and the write stage ends at the entries. None of these legs has been
timed placed in this form.

A snoop's credit is returned only after its answer has been written, and the
credit pulse follows the answer by one cycle. A credit can therefore carry at
most one snoop every six core cycles, so snoops take at most four slots in
six and line actions and new lines are never starved.

Line rules
----------

These rules decide every outcome in the tracker. "The oldest matching way" is
the one way to an address that is not in ``WAIT``.

* A new line to an address already in flight takes its own way in ``WAIT``,
  behind the youngest line to that address. It moves to ``ISSUE`` when that
  line's entry is freed (one cycle after its parked answer has been written),
  and only then sends its request, in a later cycle than the older line's last
  beat and than its parked answer. It does not stall the pipeline.
* A snoop is resolved against the oldest matching way.
* A snoop that misses, or hits a line in ``ISSUE``, ``STALE`` or
  ``EVICTING``, or a push line, is answered RSP_I at once. It changes nothing,
  except that a give-back EVICT not yet sent is dropped, because the answer
  already gives the line up. A ``STALE`` line whose GNT reaches the decide
  stage in the cycle of the snoop decision or later keeps its give-back, since
  that GNT is stale to this snoop too.
* A snoop that hits an ownership line in ``REQ`` (requested, or granted
  without its data ready) is a conflict. It is answered RSP_I at once, the line
  goes to ``STALE`` and any host data of that request is dropped.
* A ``STALE`` line waits until the GNT and, for RD_OWN_DATA, both host data
  beats of its request have returned, and these are dropped. If that GNT was
  stale (it reached the decide stage in the cycle of the snoop decision or
  later), the line gives it back: it sends EVICT under the same TXID and waits
  for CMP. It is then reissued (RD_OWN or RD_OWN_DATA by the rule above). A TXID
  is therefore never reused while a message for it can still arrive.
* A line that meets its second conflict is sent as a PUSH once its stale
  messages have returned (and its give-back EVICT has had its CMP). It needs no
  ownership and always completes.
* A snoop that hits an ownership line in ``READY`` or ``SEND`` parks on the
  line. Its answer RSP_I_WB is written from the park table after the line's
  second WB beat has entered the port register, so it is always sent in a later
  cycle than that beat.
* Host data for a line whose write data is not in the buffer is accepted and
  dropped. Once one beat of a request is dropped, so is the rest of that
  request's host data. The line waits for its GNT and both beats, gives its
  ownership back (EVICT, CMP) and asks again with RD_OWN_DATA once its write
  data has arrived. A first host beat that finds no room in the merge queue is
  dropped in the same way.

The give-back of a stale GNT is needed because the block cannot tell a GNT that
its snoop overtook from a GNT that the host sent after taking the answer. In the
second case the host records the block as owner again (see Protocol models).
The host answers the EVICT with CMP and clears its record if that TXID held the
line. A request sent after the answer is a new request and its GNT is not
stale.

``REISSUES`` counts reissue requests after a first conflict and ``FALLBACKS``
counts fallback PUSH requests, both when the request is sent. The give-backs
(of a stale GNT, after an enable mismatch, after dropped host data) count in
neither.

Full set
--------

A new line whose set has no free way leaves the line queue for the hold table,
which holds six lines, and the lines behind it are looked up as usual. The held
line keeps its place in the pairing of lines with beats: at the hold it enters
the arrival queue as a mark (a TXID with way 7, which names no entry), so the
beat that belongs to it is paired with the mark and kept in the hold table, or
passed to the entry the line has taken by then. From the hold on it counts as
looked up for ``LOOKAHEAD``. Each time a line of its set is freed, the held line
is selected again, after snoops and line actions and ahead of new lines, and it
takes the freed way unless the set is full again by then.

Lines still take their ways in line order within each set. A new line of a set
that already has a held line is held behind it, even when the set has a free
way, and a held line is selected only when no older held line of its set is
left. Two lines to one address share a set, so the line rules above see them in
line order as before, and a line to an address in flight still waits behind the
youngest line to that address. Only lines of different sets are looked up out of
line order. Nothing depends on that order: each line has its own TXID, and a
completion waits for every line of its descriptor and for every older
descriptor.

When the hold table is full, a new line that would be held stays at the head of
the line queue, and it is tried again every third cycle. The lines behind it
wait too. Snoops, line actions and held lines go on meanwhile.

While a line waits for a full set, it is worth freeing a way of that set soon.
When a line finds its set full and a line of that set is ready to leave, that
ready line is loaded into the data scheduler's pick register next, out of its
round-robin turn. The round-robin position is left where it was, and one such
line is outstanding at a time, so no other ready line is passed over
indefinitely.

This cannot deadlock. Every line in a full set is older than the line waiting
for it, because a later line of that set is held behind the waiting one. Its
beat therefore comes before the beats of the waiting line and the lines behind
it, and the lines in the full set need only the host to finish. A held line
holds at most its own buffer slot.

For example, ``test=workload`` at R = 250 ns without the hold table had some
set with all four ways in flight in 1,583 of 4,404 window cycles. Ten lines
waited at the head of the line queue, 31 cycles on average, and the line queue
filled and held up the splitter in 70 of 1,101 ``clk_dq`` cycles. With two
lanes every such cycle was lost for good, because the splitter and the data
port both ran at exactly 32 B per core cycle. The third lane makes it up again
(see Descriptor lead), but only while the descriptors are far enough ahead. When
the host gives them just the lead that full rate needs (see Descriptor lead), or
the descriptors have two lines, so that the port itself brings lines no faster
than the data, a wait at the head of the line queue is lost for good. The
bench's mixed streams at that lead filled a two-line hold table, while ready
lines of pushes and of owned lines waited for ``ltx_dat`` in full sets, and
measured 31.88 and 31.78 B per core cycle at R = 255 and 250 ns. With four lines
both measure 32.0 on the bench's seed, and other seeds still miss by up to
0.2 B (design review R41). Six lines also carry streams whose addresses put
more than four lines in flight into some sets (see Set spread below), and over
``test=stride`` seeds 2 to 11 only 2 of the 20 mix figures then miss, against 8
with four (design review R42).

Lookahead
---------

Lookups run at most ``LOOKAHEAD`` lines ahead of the write data. The core
counts lines looked up whose beat has not yet arrived (the count is negative
when data runs ahead), and a new line is selected only while the count is below
``LOOKAHEAD``. The limit keeps the tracker within its size (see Tracker sizing
below) and keeps host data from returning before the write data. The reset
value is 64, the legal range 1 to 64. Because the splitter makes lines faster
than the write data comes, the lookups reach this limit whenever descriptors
are far enough ahead of their data, so it sets the lead that the lookups keep
(see Descriptor lead).


Data leaving and merge
======================

Ready lines leave one at a time. A round-robin pick register offers the next
ready line, so the order among them is free but no ready line is passed over
indefinitely. A line that finds its set full can have a ready line of that set
offered first (see Full set), and while the merge queue has no room for another
first beat, ready partial lines are offered first (see Host data credits). The
data scheduler takes a line from the pick register every
second cycle, reads beat 0 and then beat 1 from the buffer on consecutive
cycles, and each half leaves on ``ltx_dat`` in the cycle after its read, so
``ltx_dat`` can carry a beat in every cycle. Each half takes its own
``ltx_dat`` credit, and no beat of another line goes between the two beats of a
line. The merge sits between the buffer's read data and the ``ltx_dat`` port
register. The slot is released in the cycle in which its second half is read,
because the dp side can write it again no earlier than two core cycles later.

From the edge at which the GNT (or, for RD_OWN_DATA, the last host beat) is
taken into its port register, beat 1 of an owned line whose data is in the
buffer enters the ``ltx_dat`` port register 6 edges later. A push whose data
is in the buffer at lookup has its first beat in that register 5 edges after
its PUSH request enters the ``ltx_req`` port register.

The merge queue holds host data beats of RD_OWN_DATA lines. It is the
``lrx_dat`` receive buffer, eight 256-bit entries, one per credit. A beat stays
in its entry until its half is read for the merge, or until it is dropped, and
its credit pulse is registered at the pin at the edge after the entry is freed. A
line with one beat stored keeps an entry free for its second, so the queue
cannot fill with halves. A first beat is kept only while the held entries plus
the lone halves among them number 6 or fewer, that is while the free entries
are at least the lone halves plus 2. The merge takes byte i from the buffer
where enable i is set and from the host beat otherwise. The merged line leaves
as two WB beats with all enables set.

A merge queue that kept host data for lines without write data could fill up
while the lines holding every buffer slot wait for host data behind it. Host
data for a line without write data is therefore dropped, as the line rules
say, and the merge queue only holds beats whose line has its data.

The tracker's decision to keep a host beat comes out of a select across all
its entries, so little of the beat's cycle is left when it reaches the merge
queue. We therefore write every arriving beat into the lowest free entry and
register only its keep bit. From the next cycle on, the entry counts as held if
that bit is set, which is the state the entry's own flag would have had. The
room test is built the same way. In each cycle the queue works it out for the
entries that stay after this cycle's merge reads and purges, once without and
once with the arriving beat, and registers both results. The keep bit picks one
in the next cycle, so the tracker reads the room from flops. The credit return
is split the same way. The queue registers the number of entries freed in
the cycle and, beside it, one bit for a beat that was dropped, and the two are
added after these registers on the way to the credit counter in ``link_rx``.
The keep bit thus ends at a single gate, and the credit pulse leaves in the same
cycle as it would from a registered sum.

The pick register is loaded in every cycle with the first ready line after the
last line taken, searched in round-robin order over the entries in two levels of
16. The search reads only the entries' ready flags, their kinds and registers,
which hold the last line taken as a one-hot group and member and the
partial-first flag. A line that becomes ready is in the pick register one cycle
later.

The data scheduler's take is the pick register's valid ANDed with one flop,
which is set while no second half is due and an ``ltx_dat`` credit is left,
except in the first cycle of a flush (see Flush). It
reaches every tracker entry, and in the picker it only loads the position
registers. The taken line is not masked out of the search in its own cycle,
because the scheduler never takes in two consecutive cycles. For example, a
line taken in cycle t is still ready in that cycle, so the pick register shows
it again in cycle t+1. In t+1 the second half of that line is due and the
scheduler cannot take. The entry is in ``SEND`` from edge t+1, so the search of
cycle t+1 loads the next line at edge t+2, in time for the next take. The same
holds for a line loaded out of turn for a full set (see Full set).

The request and snoop response credit counters form both next counts from the
count and the credit input, and the send selects one. The snoop response counter
takes the send from the lookup's decision, and the request counter takes it one
cycle later from a register loaded beside the ``ltx_req`` port register.

None of these registers moves a port event. Credit pulses, merged data and the
room seen by each first beat keep the timing given above.


Completions and configuration
=============================

The splitter numbers WRITE and PUSH descriptors with a sequence number that
counts from 0 to 95 and starts again. Descriptors leave its queue in the order
in which they were taken, so it keeps only the number of the oldest one. The core's retire table keeps one count of
unresolved lines per sequence number. The count is loaded with the descriptor's
line count when its first line record is captured and goes down by one as each
of its lines resolves, a line being resolved when its last beat has left. A
descriptor retires when its count has been loaded and is zero, and every older
write descriptor has retired. No resolve can meet the load, because a line
resolves long after its record is captured and a number is used again only after
its descriptor has retired. We load the count once rather than add each lane's
lines to it, and since at most one line resolves per cycle, the resolving
descriptor's count and the oldest descriptor's count are each read through one
shared select. The count less one is written back, and the oldest count is
tested for zero, so no count has an adder or a compare of its own.

The descriptor number of a resolving line comes from a table with one entry per
buffer slot, not from the line's tracker entry. Each line record carries a flag
for the first line of its descriptor, and the flag waits in the order queue
beside the line's TXID. Beats pair with looked-up lines in line order, so at each
pairing the core counts the descriptor number on by one where the flag is set
and writes the number into the entry of the beat's slot. The data scheduler
reads the entry of the slot that it reads in its read stage, while the line
still holds the slot, and passes the number on with the leave. The count starts
again at every flush, as the sequence numbers do. The table holds 896 flops,
against 1,792 for a number in each of 256 entries, and the numbers no longer
pass through the lookup pipeline, the hold table or the pick's select. The core keeps ``retire_count``, an 8-bit count of
retired write descriptors, and ``cpl_queue`` releases the completion of the k-th
write descriptor once ``retire_count`` has counted past k (modulo 256).

Every descriptor gets a record in ``cpl_queue`` when it is accepted. Records
of configuration and bad descriptors are complete at once, but leave only
behind every older record. The queue holds 96 records of 21 bits (descriptor
tag, opcode and one flag). The status and the write flag follow from the opcode
and the flag: for WRITE and PUSH the flag marks a good write (status 0, else
status 1), for CFG_WR and CFG_RD it marks status 2 (else 0), and every other
opcode has status 1. The values read by CFG_RD wait in a
separate queue of four and join their record as it moves into the ``cpl_``
port register. ``desc_intake`` stops taking descriptors while the records in
the queue and the one held in the ``cpl_`` port register (while ``cpl_ready`` is
low) reach 96, or while the read-value queue is nearly full. At most 96
descriptors of any kind therefore wait for their completion. The sequence
number then names at most one descriptor in flight, and the counts of retired
and released writes, both modulo 256, never differ by more than 96.

With an empty queue, a configuration descriptor's completion reaches
``cpl_valid`` 8 core cycles after its transfer.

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

L is the sum of two parts, and the tables below take them from the built
pipeline. They assume an idle splitter and line queue, a free way, free credits,
and a host that sends the GNT of an RD_OWN line with no data. R is counted from
the edge at which the host samples the request to the edge at which the block
samples the GNT (for RD_OWN_DATA, the later of the GNT and the last data beat).

=============================================================  ==========
step, descriptor to request                                    ns
=============================================================  ==========
descriptor transfer into the ``desc_`` port register           0
first line record in the splitter's output registers           8
line queue, at the end of the ``dq_first`` cycle               9
front buffer                                                   10
select, tag macro read address sampled                         11
compare, match register                                        12
decide, ``ltx_req`` port register                              13
host samples the request                                       14
=============================================================  ==========

=============================================================  ==========
step, GNT to slot reuse                                        ns
=============================================================  ==========
GNT into the ``lrx_`` port register                            0
second half read from the buffer, slot queued for release      5
beat 1 into ``ltx_dat``                                        6
release event register, at the next ``clk_dp`` edge            6 to 7
release taken by the dp domain                                 8 to 9
``wdata_ready`` raised for the returned slot                   10 to 11
first beat that can take the slot                              12 to 13
=============================================================  ==========

So L is about 14 + 12.5 = 26.5 ns. The compare stage added 1 ns to the first
part and the front buffer another, and the second part does not pass through
the lookup pipeline.

Descriptor lead
---------------

Full rate needs R + L - D of at most 256 ns, so D must be at least R + L -
256 ns.

===========  ==========================  ==================================
R            lead D needed at full rate  in whole ``clk_dp`` cycles (lines)
===========  ==========================  ==================================
250 ns       20.5 ns                     11
255 ns       25.5 ns                     13
===========  ==========================  ==================================

With no lead (a line's beat transfers in the same cycle as its descriptor),
full rate holds up to R = 256 - 26.5, about 229.5 ns. At R = 232 ns with no lead
the estimate gives 31.7 B per core cycle. This condition applies to every write
kind. The stride run measures the no-lead case at R = 232 ns, which is 2.5 ns
past that limit since the compare stage and the front buffer were added.

The splitter makes up to 48 B per core cycle against the 32 B that the data
port brings, so while descriptors wait in its queue the lookups gain on the
write data by up to one line per ``clk_dq`` cycle, until they are
``LOOKAHEAD`` lines ahead or the descriptors run out. A lead that the block
loses, for example while a line waits for a full set and the line queue fills,
is made up again the same way. With two lanes the lookups could gain only
while ``wdata_ready`` was low, and every cycle in which the splitter waited gave
that lead back for good. In ``test=workload`` (R = 250 ns, descriptors offered
as fast as the block takes them) the requests then led their beats by about
16.5 core cycles, the buffer stayed just full, and the run measured 31.77 B per
core cycle, with 3 to 24 ``clk_dp`` edges of ``wdata_ready`` low in the window
for workload seeds 1 and 3 to 8. Each lead lost at a full set came back one
round trip later as a run of lines waiting for their GNT with every slot taken.
With the third lane the requests lead their beats by about 100 core cycles and
every one of those seeds measures 32.0 (see the design review, R39).

The lead must also fit under ``LOOKAHEAD``. A line is decided 13 ns after its
descriptor, and its beat's arrival reaches the core D + 3 ns after, so about
(D - 10 ns) / 2 ns lines are looked up ahead of their data. The 25.5 ns lead
needs a limit of at least 8 lines, well under the default of 64.

Too much lead has the opposite cost. Host data returns R + 14 ns after the
descriptor, and a line whose host data arrives before its write data is redone
(EVICT, CMP and a second request). With the lookahead full, D can reach
2 ns x ``LOOKAHEAD`` + 10 ns, so with a host faster than about 2 ns x
``LOOKAHEAD`` the limit should be lowered to about R / 2 ns lines. Since the
lookups now reach the limit whenever the descriptors allow, this matters at
the default of 64 for any host faster than about 128 ns.

Tracker sizing
--------------

An entry is taken at the end of the write cycle (14 ns) and freed one cycle
after its second beat has entered the ``ltx_dat`` register, 7 ns after the GNT.
It lives about R + 7 ns when the data is in time. At one line per 2 ns that is
about 129 lines in flight at R = 250 ns and 131 at R = 255 ns. As an upper bound, every entry
either holds a slot or is a line looked up ahead of its data, so at most
128 + ``LOOKAHEAD`` = 192 entries are in use. This fits 64 x 3 = 192 entries
exactly, which is why 3 ways is the least and 64 the largest lookahead.

=================  ==========  ==============================================
``TRACKER_WAYS``   entries     ways per set taken by sequential lines, 250 ns
=================  ==========  ==============================================
3                  192         2 of 3
4                  256         2 of 4
5                  320         2 of 5
=================  ==========  ==============================================

The 4-way size keeps two spare ways in every set for one stream of sequential
lines. Two streams in flight together, as in the workload run, still fill a few
sets for tens of cycles at a time. The hold table (see Full set) keeps such a set
from stopping the lookups of every other set.

Set spread
----------

The sizing above counts lines, but each line needs a way of its own set. The
lines in flight are about (R + 10 ns) / 2 ns, plus the lines looked up ahead of
their data. Sequential lines take consecutive sets, and the set hash spreads
page-strided packets, so in both cases no set sees more than two or three of
them. A stream that uses lines at a regular stride can still put five or more
of them into one set. A line that finds all four ways of its set in flight waits
in the hold table until one of them leaves, which is about one round trip. Its
own request goes out that much later, and since completions leave in order,
every younger descriptor waits for it as well.

Take descriptors of exactly three lines, with the first and the last partial,
each starting 8 lines after the end of the one before, so that 3 lines in every
11 are used. We count, over the first 9,000 lines of such a stream, the lines
whose set already holds four of the (R + 10 ns) / 2 ns lines before them.

=============  ================================  =============================
R              lines that find their set full    lines held at once, about
=============  ================================  =============================
140 ns         3.1%                              2
150 ns         6.7%                              5
160 ns         7.0%                              6
180 ns         7.9%                              7
220 ns         14.5%                             16
=============  ================================  =============================

The held count is that share of the R / 2 ns lines that arrive while one of
them waits. The hold table of six lines covers this stream up to about 150 ns.
A directed run of the stream, offered as fast as ``desc_ready`` takes it,
measures 32.0 B per core cycle on seeds 1 to 8 up to 145 ns and on five of them
at 150 ns (design review R42). Beyond that the lines that wait
for a way fill the hold table, the line queue stops behind them, and the rate
falls to 31.5 to 31.8 B per core cycle at 160 ns and about 27.3 B at 220 ns.
Such a stream needs more ways, not a larger descriptor limit. Tried with the
hold table of four, 5 ways gave 32.0 up to 180 ns, while a limit of 128
descriptors changed no figure. Descriptors of three to four or four to six
lines with the same gaps spread better and reach 32.0 up to 200 ns, and
three-line descriptors with no gap reach it up to R = 255 ns.

Descriptor limit
----------------

At most 96 descriptors wait for their completion. A descriptor of n lines waits
from its transfer to the transfer of its completion. With nothing queued
anywhere that takes about R + 35 ns + 2 ns x (n - 1) (request 14 ns, last beat
6 ns after its GNT, retirement and the completion path about 15 ns). At full
rate one arrives every 2n ns. A stream of partial lines comes as descriptors of
two lines at most, because a longer write has full lines between its ends.
Two-line descriptors live about 292 ns at R = 255 ns by this count and need
about 73 in flight at full rate. The limit was 64 records, which held such a
stream to about 27.3 B per core cycle in the bench's partial stream at
R = 255 ns (design review R40).

That life is a floor, and under full load a descriptor waits longer, for the
following reasons.

* It is taken as soon as the splitter's queue has room, and its lines are
  looked up as far as ``LOOKAHEAD`` ahead of their data. The third splitter
  lane brings the lookups up to that limit whenever descriptors are ahead. As
  long as R is longer than the lead of the requests over the data, this lead
  makes no line leave earlier, because ``ltx_dat`` already carries a line every
  2 ns. The lines only wait for ``ltx_dat`` or for their host data instead of
  their GNT. A smaller ``LOOKAHEAD`` saves that wait. In the directed run of
  the example below, at R = 150 ns with the hold table of six, at most 68
  descriptors waited with a limit of 8 lines, against 96 at the reset value
  of 64.
* While full and partial lines are mixed, the host data of partial lines can
  wait at the host for ``lrx_dat`` credits (see Host data credits).
* A line of the descriptor, or of an older one, may wait in the hold table for
  about a round trip (see Set spread), and completions leave in descriptor
  order.
* Completions leave at one per ``clk_dq`` cycle. Three-line descriptors come
  every 6 ns, so a backlog of their completions drains at one per 12 ns.

For example, take the directed run of the three-line descriptors of Set
spread at R = 140 ns. The floor is 179 ns. In that run (before the hold table
of six) a descriptor was taken 86 ns before its first
beat, its last line left 212 ns after that beat (partial lines 204 ns after
their beat, full lines 131 ns), it then waited 30 ns for older descriptors and
32 ns for its completion to be sent, 359 ns in all. That is 60 descriptors in
flight on average, and up to 93 to 96 were counted. With the limit of 64 the
same stream read 30.87 B per core cycle, 31.49 at 120 ns and 31.72 at 100 ns
(design review R42). Two-line descriptors reach full rate with 96 up to a life
of 384 ns, which the bench's partial streams meet at R = 255 ns. One-line
descriptors are held to 16 B per core cycle by the descriptor port and need no
limit of their own.

Host data credits
-----------------

When every line is RD_OWN_DATA, ``lrx_dat`` must carry one beat per core cycle,
so each of the eight credits must come back within eight cycles on average.
Take a host beat 1 sampled at edge h0 whose GNT is already in. Its half is read
for the merge in the cycle before h5, the entry is freed at h5, the credit pulse
is registered at h6 and the host sees it at h7. A host that answers at once has
its next beat sampled at h8, so a credit turns over in 8 cycles for beat 1 and
7 for beat 0, and the eight credits carry a beat in every cycle. The pulse of
a credit freed in a cycle goes out at the next edge, past the count of credits
owed. With the count in between, as first built, the pulse came a cycle later,
a credit turned over in 9 cycles, and the bench's partial stream measured
28.44 B per core cycle once the descriptor limit no longer bound (design review
R23).

These turnovers hold only while a partial line is taken by the data scheduler
as soon as its host data is in. When full lines or pushes are ready at the
same time, the partial line waits its round-robin turn for ``ltx_dat`` and keeps
both merge entries meanwhile. In the three-line stream of Set spread a partial
line waited about 5 cycles from ready to take, a merge entry was held about 8
cycles, a credit turned over in about 12, and the eight credits carried 0.66
beat per cycle, which is exactly what two partial lines in three need at full
rate. Host data then queues at the host, and in that run partial lines left
their beat 162 to 244 ns after it at R = 100 to 150 ns, against 44 to 178 ns
for the full lines. The queue does not drain while the data port runs at full
rate, so it lengthens the life of every partial line, and with it the
descriptor count and the lines in flight per set.

The wait grows with the number of other ready lines. Take descriptors offered as
fast as ``desc_ready`` takes them, each on a new 4 KB page and with equal
chances a WRITE of 2 to 8 whole lines, a PUSH of 65 to 512 B or a partial WRITE
of 66 to 128 B, at R = 250 ns with each beat 11 lines behind its descriptor.
About 15% of the lines are then partial, but full lines and pushes kept 33 ready
lines waiting on average (up to 67), so a merge entry was held about 57 cycles
and ``lrx_dat`` carried 0.13 beat per cycle. Up to 56 host beats queued at the
host, the host data of one partial line came 270 ns after its GNT, the
completions behind it stalled, 96 descriptors waited and the data port idled. A
directed run of this stream outside the bench, on the RTL of 15c70e8, measured
31.52 B per core cycle in the worst window of 3,000 beats over 30 seeds.

While the merge queue has no room for the first beat of another line, the data
scheduler therefore takes ready partial lines first. A flag registered from the
entries' ready flags and kinds narrows the picker's request vector to the ready
partial lines, and a pick made that way leaves the round-robin position where it
was. The take after a partial line goes back to the full round robin, so full
lines and pushes keep at least every second turn and no ready line is passed
over indefinitely. In the same directed run every window measures 32.0 on each
of the 30 seeds, with the beats 11 lines behind and also with the descriptors as
far ahead as the block takes them, and on 20 seeds at 5 ways. On seed 20 the
host beats waiting at the host fall from 31 to 0.3 on average, and at most 70
descriptors wait. Partial lines first at every take, with neither condition, let
them take every turn while full lines waited, and the three-line streams of
``test=stride`` fell to 31.43 and 29.44 B per core cycle at R = 100 and 140 ns.
With the alternate turn but without the room condition, the packed 128 B run of
``test=workload`` lost 2 cycles in its window (22.771 against 22.787).

Queue sizes
-----------

======================================  ==================  =========================================
queue                                   size                when full
======================================  ==================  =========================================
splitter descriptor queue               8 write descr.      ``desc_ready`` is 0
completion queue                        96 records          ``desc_ready`` is 0
CFG_RD read values                      4 values            ``desc_ready`` is 0 while nearly full
line queue                              12 lines            ``line_room`` is 0 above 6 lines, the
                                                            splitter waits
front buffer                            4 lines             the queue's head stays in the queue
arrival (order) queue                   128 entries         cannot overflow (one entry per slot or
                                                            per line looked up ahead)
slot free list                          128 slots           empty: ``wdata_ready`` is 0
slot release queue                      4 slots             cannot overflow (two leave per dp cycle)
snoop receive buffer                    4 snoops            host holds no credit
park table                              4 answers           cannot overflow (one per snoop credit)
``lrx_rsp`` credits                     8 messages          host holds no credit
merge queue (``lrx_dat`` buffer)        8 beats             host holds no credit
retire table                            96 descriptors      cannot overflow (96 wait at most)
in-flight tag compare                   2 tags              never (one per cycle)
hold table                              6 lines             a new line whose set is full waits at
                                                            the head of the line queue (slot 0 of
                                                            the front buffer)
======================================  ==================  =========================================

The ``desc_`` and ``wdata_`` ports raise ready only if every queue behind them
has room for the transfer in the port register, for one that may transfer at
this edge, and for one more.

Packed, unaligned short descriptors
-----------------------------------

Descriptors that share a line (packed back to back at an offset inside a line)
make the younger copy of the shared line wait for the older one, which costs a
second round trip on that line. Take 128 B descriptors packed at offset 32, so
each has three lines and its first line is the last line of the one before.
With R = 250 ns and a 20.5 ns lead, the younger copy of the shared line holds
its slot for about 2R + 34.5 ns - D, about 514 ns, and the other two lines for
256 ns, so the mean is about 342 ns and 128 slots give about 24 B per core
cycle. With lookups running the full lookahead ahead, the slots no longer bind,
but each descriptor lives about two round trips (about 547 ns). The limit of
64 descriptors in flight held the rate to about 22 B per core cycle (22.46
measured). With the limit at 96, about 90 descriptors are in flight, every
shared line takes two ways, and some sets fill, so that new lines wait at the
head of the line queue. The run measured 21.76 with the hold table of two lines,
22.37 with four, and measures 22.79 with six. This case does not reach full rate. The workload run measures it as
``FIGURE packed128_bytes_per_core_cycle``, and it is listed as open in the
design review.


Clocks and modes
================

============  ========================  ===========  =====================================
clock         source                    period       phase
============  ========================  ===========  =====================================
clk_core      west-edge pin             1.0 ns       root
clk_dp        ``dp_divider`` flop       2.0 ns       rising edges on core rising edges
clk_dq        ``dq_divider`` flop       4.0 ns       every rising edge is a clk_dp rising
                                                     edge
============  ========================  ===========  =====================================

The 2:1 divider toggles every core cycle. The 4:1 divider toggles in the
cycles in which the 2:1 divider rises, that is while it is 0. Both are flops on
``clk_core`` beside the ``clk_core`` pin, and their next state is computed from
copies of them, so the divider flops drive only the clock muxes. Each drives a
``clock_mux`` that selects ``clk_core`` when ``scan_mode`` is 1. The kit has no
2:1 clock mux, so the wrapper holds an ``AO22x2_ASAP7_75t_R`` with an inverter
on the static select. The generated clocks are defined on the mux outputs
(``u_clock_reset.u_clk_dp_mux.u_cell/Y`` and
``u_clock_reset.u_clk_dq_mux.u_cell/Y``), as divide-by-2 and divide-by-4 of
``clk_core``. All four states of the two dividers are points of the sequence,
so no start state is illegal.

``phase_dp`` is 1 in every core cycle that starts with a ``clk_dp`` rising
edge, and ``phase_dq`` in every core cycle that starts with a ``clk_dq`` rising
edge. They are flops of their own, loaded with the dividers' next state, so
``phase_dp`` follows the 2:1 divider and ``phase_dq`` is the AND of both. The
transport engine uses them to keep its 500 and 250 MHz clocks in phase with
ours. The core units get the same values as the strobes ``dp_first`` and
``dq_first``, and as ``dp_last`` and ``dq_last`` for the core cycle that ends
with a divided edge.

======  ==========================================  ===========================
mode    clocks                                      held by case analysis
======  ==========================================  ===========================
func    clk_core 1.0, clk_dp 2.0, clk_dq 4.0 ns     ``scan_mode`` 0, ``scan_en`` 0
shift   clk_core 10 ns on every flop                ``scan_mode`` 1, ``scan_en`` 1
======  ==========================================  ===========================

Setup uncertainty is 30, 60 and 120 ps on the three clocks and hold uncertainty
8 ps, with 5% OCV (the requirements, Clocks and modes). Every flop is a scan
flop, the dividers' and synchronizers' own included. The flow stitches 40
chains by location, with at most 600 flops each, and no chain mixes functional
clock domains. Clock gates (``clock_gate``) take ``scan_en`` on their test
enable. They gate the wide registers that load only on a transfer, such as the
port data registers and the merge queue entries.

Crossings
---------

There are no synchronizers between the three clocks. Every crossing goes from a
register in one domain to a register in the other and is timed at one core
period, with no multicycle or false path.

====================  ==========================================  ==========================================
direction             signals                                     rule
====================  ==========================================  ==========================================
dq to core            line records (two lanes and a third-line    the dq register changes at a dq edge, and
                      flag), ``cfg_lookahead``                    the core takes it at the end of that core
                                                                  cycle (enable ``dq_first``)
dp to core            ``arrive_valid``, ``arrive_slot``,          as above with ``dp_first``, one report per
                      ``arrive_full``                             dp cycle
core to dq            ``line_room``, ``retire_count``,            levels and counts written at any core
                      ``stat_inflight``, ``stat_reissues``,       edge, taken at the next ``clk_dq`` edge,
                      ``stat_fallbacks``                          so one core period is the requirement
core to dp            ``release_valid[1:0]``, ``release_slot0``,  the core register is written only at core
                      ``release_slot1``                           edges that are dp edges and held for the
                                                                  dp cycle, up to two slots per dp cycle
core to dp and dq     reset and halt requests                     level signals from core registers, each
                                                                  taken by one flop in its domain
dp to core (macro)    buffer contents                             written at a dp edge, read no earlier than
                                                                  the core edge after the arrival report
====================  ==========================================  ==========================================

``line_room`` is 1 while the line queue holds 6 lines or fewer. The splitter
samples it two core cycles late, so one issue can be on its way uncounted, and
the issue it allows adds another. Two issues of up to three lines fill the
remaining 6 of the queue's 12 lines exactly.

The divided clocks have about 180 to 200 ps of tap buffer, divider flop and mux
ahead of their trees. The trees are therefore built to their own limits
(350 ps for ``clk_core``, 420 ps for the divided clocks, the requirements,
Targets) and not balanced to one arrival. The divided clocks then arrive up to
about 70 ps after ``clk_core``. A path from a divided register to a core
register loses that much setup, so it has about 900 ps less the register
delays. A path from a core register to a divided register has to be held for
the offset plus the 8 ps hold uncertainty, so it gets hold buffers. There are
about 100 such bits (the release, retire and statistics registers and the
reset and halt requests). The path-class table of the hand-off states the offset
measured on the tree.

The reset pins are asynchronous. Each drives only the first flop of its
``reset_sync``, and that input is the one timing exception, with the reason
written in the constraints.

Clock tree
----------

We build the ``clk_core`` tree ourselves (``flow/clock_tree.tcl``) and leave
the two divided trees to the flow's tree builder. Every clock buffer is SLVT.
The limits are 350 ps of insertion for ``clk_core``, 420 ps for the divided
clocks and 80 ps of skew within each clock (the requirements, Targets).
Insertion is the late arrival of the rising edge at a register or SRAM clock
pin at the slow corner, counted from the ``clk_core`` pin, so the divided
clocks include the divider flop and the mux.

The ``clk_core`` tree puts seven cells between the pin and every register:

==========  ======================  ==============================================  =========================
level       cell                    drives                                          count (run 24 placement)
==========  ======================  ==============================================  =========================
root        ``BUFx24``              the trunk, from the west pin to x = 77 um       1
trunk       ``BUFx24``              the center buffer at the middle of the core     1
center      ``BUFx24``              a half driver at a quarter and at three         1
                                    quarters of the core's width
half        ``BUFx24``              the column drivers of two 74 um columns         2
column      ``BUFx24``              up to 12 branch buffers                         16
branch      ``BUFx24``              up to 24 leaves and gates within 40 um          131
leaf        ``BUFx16f``, ``ICGx2``  up to 20 registers within 20 um, one gate's     522 leaves, 1,136 gate
            or ``ICGx3``            group, or one SRAM clock pin                    copies and 742 gates,
                                                                                    17 SRAM clock buffers
==========  ======================  ==============================================  =========================

The center buffer and both half drivers sit on the core's middle row, so the
two halves are the same wire length from the root. The columns are not equally
full: the west one holds the tracker's entries (1,076 leaves and gates under
64 branches) and gets eight column drivers, the others two to four. The root,
trunk, center, half and column nets carry a non-default rule of twice the
spacing at the minimum width, which lowers their coupling.

Before the tree is built, the block is prepared as follows (``flow/pre_cts.tcl``):

* The divider flops, their scan lockup latches and the scan clock inputs of
  both muxes come off the tree. After it they hang on one ``BUFx4f``
  (``clkbuf_divider_root``) on the ``clk_core`` port net, so every register has
  a buffer between it and the pin. The inverter and the mux of each divider
  become SLVT.
* Every clock gate is copied once for each group of at most 16 of its registers
  within 24 um, and each copy is placed at the middle of its group with the
  enable net shared. A merge entry, for example, has 266 registers spread over
  most of the east half of the core, and gets about 30 gates. A gate with more
  than 8 registers becomes ``ICGx3``, the others ``ICGx2``. The shared enable
  nets are then buffered by a repair of the design's nets, and the copies and
  buffers are legalized before the tree is built.
* The SRAM clock pins come off their nets. The ``clk_core`` read clocks (and
  the tag macros' write clocks) each get a ``BUFx16f`` in the macro channel
  beside the pin, at the leaf level of the tree.

The divider flops sit about 28 ps after the pin at SS. Their next state comes
from copies of them in the core domain, a path timed with this offset like any
other, and their outputs drive only the clock muxes and, in shift, the lockup
latches. They and the lockup latch are ``clk_core`` sinks, so ``clk_core``
misses its 80 ps of skew by about the depth of the tree below the root. This
cannot be balanced out. Each divided clock spends about 355 ps from the
divider flop's clock pin to its latest register (run 26 at global routing:
``clk_dp`` 382.6 ps latest, divider flops at about 28 ps), so the divided
clocks' 420 ps limit holds only while the divider flops are clocked within
about 65 ps of the pin, while the other 15,500 ``clk_core`` sinks arrive from
about 263 ps on (run 26: 324.9 ps latest, 62.3 ps skew among them).
``scripts/clock_report.tcl`` judges skew over every sink and prints the skew
without the root taps beside it.

A gate copy and a leaf buffer drive about the same load, so gated and free
registers arrive together without delay cells. Each divided tree is built from
a ``BUFx24`` beside its mux. The builder moves that buffer to its own first
buffer, 76 um away for ``clk_dp``, so ``flow/post_cts.tcl`` puts it back. The
``clk_dp`` tree ends 35 to 117 um south of the buffer macros, so their write
clocks get a branch of their own: a ``BUFx16f`` in the channel at each pin and
one ``BUFx24`` below the macro row, fed from the top net of the ``clk_dp`` tree.
That is three stages to a write clock against four to a register.

After the tree, each divided clock gets delay buffers at its root until its
mean arrival at the fast corner is within 10 ps of ``clk_core``'s. None were
needed on run 24's placement with this tree.

Tree budget
~~~~~~~~~~~

A ``BUFx24`` stage takes about 35 ps at SS with two buffer inputs and 73 um of
M5 wire, and up to about 50 ps with a dozen inputs spread over 80 um. Seven
such stages between 35 and 50 ps, plus the pin, span about 250 to 360 ps, and
the spread between lightly and heavily loaded nets of one level is the skew.
We aim at 320 ps and 60 ps for ``clk_core`` at SS on extracted parasitics. On
run 24 the extraction read 28 ps and 21 ps more than the M5 estimate before
routing (4 ps and 21 ps more than global routing), so the tree is built to
about 300 ps and 40 ps on the estimate. The stages measured on run 24's
placement (SS, clock wires on M5):

=====================================================  ===============
stage                                                  delay (ps)
=====================================================  ===============
pin to the root buffer (the SDC's ``BUFx4`` driver)    7
root and trunk buffers, 73 um each                     70
center buffer, 74 um to each half                      39
half driver to the column drivers                      46 to 51
column driver to the branches                          39 to 46
branch to the leaves and gates                         37 to 58
leaf, gate or SRAM clock buffer to the pin             18 to 36
pin to register, total                                 260 to 303
=====================================================  ===============

The slowest stages are the branches that reach up the macro channels to the
SRAM read clocks, which are also the latest ``clk_core`` sinks (302.6 ps).

Measured trees
~~~~~~~~~~~~~~

``scripts/clock_report.tcl`` on run 24's placement, clock tree stage rebuilt
(``make cts THREADS=2`` on a copy of run 24's build), clock wires on M5. The
skew figures in this table and the next leave out the dividers and the latch.
Setup and hold are the tree stage's own report after its repair.

=====================================  =====================  =====================
figure                                 run 24 (2229be7)       this tree (028bf2e)
=====================================  =====================  =====================
``clk_core`` latest / skew, SS         390.4 / 80.1 ps        302.6 / 42.9 ps
``clk_core`` latest / skew, FF         286.1 / 68.8 ps        213.6 / 33.9 ps
``clk_dp`` latest / skew, SS           442.9 / 125.1 ps       348.1 / 62.7 ps
``clk_dp`` latest / skew, FF           302.1 / 113.8 ps       236.8 / 53.0 ps
``clk_dq`` latest / skew, SS           404.1 / 38.0 ps        309.0 / 31.7 ps
``clk_dq`` latest / skew, FF           246.3 / 32.1 ps        204.4 / 32.1 ps
divider flops, SS                      24.0 ps                27.6 ps
setup / hold after the tree            -0.8 / +3.7 ps         -2.3 / +4.2 ps
=====================================  =====================  =====================

The worst register clock pin slew at TT on this tree is 45.5 ps before
routing, against sign-off's 60 ps (run 24 read 61.5 ps routed, on link data
registers behind an ``ICGx2`` with 16 of them).

Through global routing (``make grt THREADS=1`` on the same copy), the same
report with the global routes' parasitics (``estimate_parasitics
-global_routing`` on ``5_1_grt.odb``, written as SPEF for the report):

=====================================  =====================  =====================
figure, global routing                 run 24 (2229be7)       this tree (028bf2e)
=====================================  =====================  =====================
``clk_core`` latest / skew, SS         414.5 / 80.4 ps        314.8 / 42.0 ps
``clk_core`` latest / skew, FF         308.1 / 72.0 ps        222.8 / 32.8 ps
``clk_dp`` latest / skew, SS           434.1 / 114.4 ps       364.6 / 76.8 ps
``clk_dp`` latest / skew, FF           292.0 / 102.8 ps       252.9 / 67.1 ps
``clk_dq`` latest / skew, SS           417.4 / 43.4 ps        321.2 / 36.5 ps
``clk_dq`` latest / skew, FF           256.6 / 38.2 ps        214.9 / 38.0 ps
worst register clock pin slew, TT      not measured           47.6 ps
setup / hold before the repair there   -58.9 / -23.8 ps       -63.1 / -9.3 ps
setup / hold after the repair there    -0.45 / -0.90 ps       -13.8 / +1.3 ps
=====================================  =====================  =====================

``clk_dp`` is the weak one. Its latest registers (``u_wdata_intake.free_map``
in the north-west corner) hang on a leaf buffer that the tree builder placed
65 um from its driver, and with run 24's step of 21 ps of skew from global
routing to extraction it would reach about 98 ps. At global routing the setup
repair ends at +0.2 ps, and the 847 hold buffers put in after it (1,083 on
run 24) leave -13.8 ps, where run 24's tree reached -0.45 ps. The endpoint
behind that figure was not traced.

The tree is measured with clock wires estimated on M5 until the block is
routed, and with extracted parasitics after that. The platform's clock
estimate (51 ohm per um) put the latest ``clk_core`` sink of run 7's tree at
625 ps, M5 at 525 ps and that tree's global routing at 412 ps.

Resets
======

Every flop has a synchronous reset or none. The three reset pins are
synchronized on ``clk_core`` by two-flop ``reset_sync`` instances, and the
sequencer in ``clock_reset`` makes every domain reset from them. The dp and dq
domain resets, and the halts that close their ports first, are core registers
taken once more in their own domain.

==============================  ==============================================================
reset                           effect
==============================  ==============================================================
``rst_core_n`` alone            the core domain is reset about 3 core cycles after the pin
                                falls, the transport ports are halted and the dp and dq
                                domains are reset. The dividers run on (the drain), so that
                                the divided domains see their reset, and stop low 16 core
                                cycles after the pin is first seen low, or 12 after it is
                                last seen low if that is later. They start again, both on one
                                core edge, once the stop has lasted at least 3 core cycles,
                                with both dividers low for at least the last of them. The core
                                domain leaves reset at that edge, so its first cycle has
                                ``dp_first`` and ``dq_first`` at 1. The dp and dq domains stay
                                in reset 16 more core cycles. The block forgets every
                                transaction, so the host link must be reset with it.
``rst_dp_n`` or ``rst_dq_n``    both transport domains (dp and dq) are halted and reset, and
alone                           the core domain flushes. The transport domains leave reset 16
                                core cycles after the flush has ended and both pins are high.
                                The dividers keep running.
both transport pins             as one transport reset, held while either pin is low
``rst_core_n`` with either      as ``rst_core_n``, which also starts over if it is sampled low
transport pin, or during a      during a flush or while the transport domains wait to leave
flush                           reset. A transport pin still low after the core reset keeps
                                the transport domains in reset, and the flush (of an empty
                                tracker) ends at once.
``rst_core_n`` during a block   in the drain, a low sample holds its count at the transport
reset                           reset request (4), as a long pulse does. A low sample in the
                                stop starts the block reset over, and the dividers run again
                                at the edge at which the sequencer takes it.
==============================  ==============================================================

Under a low ``rst_core_n`` every state of the sequencer leads to the same point,
the drain with its count at 4 or less, so a block reset from a random start
state (at power-up, for example) ends as one from normal operation does. The
transport resets are then requested for at least 12 core cycles before the
dividers stop, which covers three ``clk_dq`` edges, and the core domain
takes nothing from the dp and dq domains that their reset has not cleared. If
instead the sequencer could wait in a stop found at power-up, or finish a drain
found at a late count, the core domain would leave reset while the transport
domains still held their start state. The line queue would then take line
records from the splitter's output registers.

While a domain is in reset its ports accept nothing. The halt reaches a domain
four core cycles (one ``clk_dq`` cycle) before its reset, and ``desc_ready``
and ``wdata_ready`` fall at the first edge of the domain's clock that sees the
halt. A transfer taken at that edge is lost. Ready rises again one cycle of the
domain's clock after the domain has left reset. ``cpl_queue`` releases nothing
while halted and drops a completion still waiting in its port register, so
``cpl_valid`` falls at the first ``clk_dq`` edge that sees the halt, at which
``desc_ready`` falls unless it is already low for lack of room, and both stay 0
until ``desc_ready`` rises again. Before that edge ``desc_ready`` can fall for
lack of room as in normal operation, while completions still transfer. On
``rst_core_n`` the transport ports can still take transfers until the halt
arrives, and those are lost with everything else. The halt takes
two synchronizer edges, the sequencer's halt register, up to one cycle of the
port's clock and the ready register, so in silicon ``desc_ready`` can stay open
up to about 11 core cycles after the pin falls and ``wdata_ready`` up to about
7. RTL simulation shows one core cycle less, because there a divided-clock
register takes a core register's value at the shared edge, while in silicon it
takes it at the next edge of its own clock (the crossing is timed with hold on
the shared edge).

The core-domain counters (``INFLIGHT``, ``REISSUES``, ``FALLBACKS``) are reset
by ``rst_core_n`` only, and ``LOOKAHEAD`` by any reset of the dq domain.

Minimum lengths
---------------

The minimum at each pin is 4 core cycles. A pin low for 4 ns spans at least
three sampling edges of the synchronizer with full setup and hold margin, and
one clean sample is enough from any start state, because the sequencer then
runs its sequence to the end and further low samples only lengthen it. The
sequencer, not the pin, stretches each domain reset to what that domain must
clear. A pulse on ``rst_core_n`` longer than 5 core cycles lengthens the block
reset by the difference.

=====================  =============================================  ==============================
domain reset           what it must clear                             length for a 4-cycle pulse
=====================  =============================================  ==============================
core                   every core flop, the link credits and          21 core cycles, until the
                       receive buffers, and the wait for the          dividers start
                       dividers to stop
dp and dq (block       the domain flop that takes the reset, then     32 to 33 core cycles, of which
reset)                 the domain's flops, at least two ``clk_dq``    12 before the dividers stop and
                       edges before the dividers stop and again       16 after they start
                       after they start
dp and dq (transport   the same ``clk_dq`` edges, the port            at least 28 core cycles, until
reset)                 handshakes (ready cleared first), every        16 core cycles after the pins
                       line of the tracker through the flush          are high and the flush has
                                                                      ended
=====================  =============================================  ==============================

The first descriptor or beat after a block reset can transfer at the first edge
at which ready is 1, about 20 core cycles after the dividers start. After a
transport reset it is one cycle of the port's clock after the transport domains
leave reset.

A reset can start in any cycle, including the cycle in which a crossing
register changes. Every event that the core has taken before the flush starts is
handled normally and then flushed. Every line record and arrival report that
reaches the core after the flush has started is dropped, and the core sends no
slot release into a domain in reset. The dp free list restarts with all 128
slots, and ``retire_count`` and the descriptor numbering restart at 0.

Flush
-----

Take n as the core edge at which the synchronized ``rst_dp_n`` or ``rst_dq_n``
is first seen low. The sequence is as follows.

=========  ==================================================================
edge       event
=========  ==================================================================
n          halt requested for both transport domains
n + 4      reset requested for both transport domains
n + 9      the last line record and arrival report have reached the core
n + 12     ``flush`` rises in the core domain
n + 16     earliest end of the flush, at the first cycle with ``flush_done``
           at 1
end + 16   transport resets fall, if both pins are high
=========  ==================================================================

Write data held in the buffer is lost, descriptors in the queues are dropped,
and completions of lost descriptors are never sent. The tracker releases every
line on the link without its data, in a way that leaves the host with no
waiting requester and the block with no TXID in use.

================================================  ============================================
line                                              flush action
================================================  ============================================
in the line queue, in ``WAIT``, or in ``ISSUE``   freed, nothing is sent
with no EVICT due
``REQ``                                           waits for the GNT and any host data, then
                                                  EVICT and CMP, then freed
``READY``, owned, no snoop parked                 host data purged from the merge queue, then
                                                  EVICT and CMP, then freed
``READY``, owned, snoop parked                    host data purged, the snoop answered RSP_I
                                                  with no ``ltx_req`` credit needed, and the
                                                  line freed, since the answer gives the line
                                                  up
``STALE``                                         waits for its stale messages, then gives a
                                                  stale GNT back (EVICT, CMP), then freed
``ISSUE`` with an EVICT due, or ``EVICTING``      EVICT and CMP, then freed
push line, request sent, not yet leaving          both PUSH_DATA beats with all data and
                                                  enables 0, then freed
``SEND``                                          both beats as usual (merged for
                                                  RD_OWN_DATA), a parked snoop answered
                                                  RSP_I_WB, then freed
================================================  ============================================

Snoops are answered by the normal rules during the flush, except that no line
becomes ready to leave, so a snoop that hits an owned line not yet taken by the
data scheduler is a conflict and is answered RSP_I at once. The pick register
is loaded in the cycle before ``flush`` rises and can still offer an owned line,
so the data scheduler takes no line in the first flush cycle (from n + 12).
An owned line leaves during the flush only if it was taken by the cycle from
n + 11, with its first beat in the ``ltx_dat`` port register at n + 14 at the
latest, and no beat of a line follows an RSP_I for it. The flush ends when
the tracker, the park table, the lookup pipeline, the merge queue, the line
queue and the front buffer are empty, which sets ``flush_done``. It takes about
two round trips at most (a GNT, then an EVICT and its CMP), longer if the host holds back credits.

``flush_done`` is gathered over two cycles, because the AND of every entry's
valid bit (256 at four ways) ran across the core and was the worst routed setup path. Each group
of 16 entries registers whether it is empty, and one more register takes every
other term with ``flush``. ``flush_done`` is then the AND of these registers and
the current ``flush``, so it rises two cycles after the first cycle in which
everything is empty, where it used to rise one cycle after. The earliest end
stays at n + 16, because the sequencer reads ``flush_done`` no earlier than
n + 15.

The late view is still exact, because once every term holds during a flush,
nothing can make the block busy again:

* An entry leaves ``FREE`` only by an allocation from the write stage, and
  with the lookup pipeline, the tag write register, the line queue, the front
  buffer and the hold table empty there is none. The flush keeps the queues and
  the hold table empty and blocks new and held lines in select.
* A line action, a park, a kept host data beat and a take by the data
  scheduler all need a valid entry, so the park table, the merge queue and the
  data scheduler stay empty.
* Only a snoop can still enter the lookup pipeline. It finds no entry, is
  answered RSP_I and changes nothing else, as it would after the flush.

A view one cycle late therefore never reports an end that has not happened.


Protocol models
===============

Two Murphi models were checked before the tracker's RTL was written, and
``make model`` runs them. The link model holds one address, two tracker entries
and a host with a second requester, on unordered sub-channels, with one
transport reset. The pipeline model runs the lookup cycle by cycle with two
entries, as one set of two ways or as two sets of one way, and it follows the
build's four-stage lookup with its write stage, the same-set spacing and the
full-set hold table. Their scope, runs and what they leave out are in the
Formal models document. Their counterexamples changed the rules of this specification in the
following ways.

* A GNT can reach the block after it has answered a snoop on that request and
  still be fresh for the host, which took the request after the answer. The
  block gives every such GNT back (see Line rules).
* Two snoops outstanding for one line overwrote the parked snoop, and the first
  was never answered. The host keeps at most one snoop per line outstanding.
* Two PUSH lines using one TXID one after the other could have their
  PUSH_DATA beats mixed up by a reordering data sub-channel. The host takes the
  ``ltx_dat`` beats of one TXID in the order sent.
* An RSP_I can sit behind PUSH_DATA beats that need their PUSH request, so a
  host that took no request while its snoop was out deadlocked. The host takes
  a PUSH request while its snoop of that line is outstanding.
* An RSP_I_WB in the cycle of the last WB beat could reach the host first,
  because the host's order rule covers only later cycles. RSP_I_WB leaves in a
  later cycle than the last WB beat, and a waiting line's request in a later
  cycle than the older line's last beat.

The models also fixed these choices, which the build keeps. A WB ends the
block's ownership once the host has applied both beats, and there is no other
release message. Once one host data beat of a request is dropped, the rest of
that request's host data is dropped too. An RD_OWN line whose beat lacks an
enable waits for its GNT, sends EVICT and, after the CMP, RD_OWN_DATA, and this
is not a conflict, while a snoop before that GNT is a conflict and the reissue
is RD_OWN_DATA.

The build differs from the link model in one place, which that model did not
check. The link model counts a snoop on a line whose request has not left as a
conflict, while the build answers it RSP_I and counts nothing. The pipeline
model follows the build in the tag write one edge after the decision, the two
compares against tags in flight, the entry write one edge after the tag write
with its order against the events of that cycle, the same-set spacing, the
cancel of the lines behind a full set, and the parked answers written from the
park table with their ``ltx_rsp`` credits and taken by the entry a cycle later.
It found no counterexample in the three-stage lookup or in the four-stage
lookup. With the entry written a cycle late, a decision that matched a line
leaving in its own cycle would leave the new line waiting for a leave that has
already happened, so that rule is now needed for progress as well as for the
address of the request. The same holds for a line whose parked answer was
written in the cycle before the decision. A new line decided in the cycle of
that answer, on the other hand, must match the line, or its request leaves
beside the answer, which the model reports.


Floorplan
=========

The block is hardened flat as ``aqaba_wpa``. The outline is a 5:2 rectangle with
its long side south, sized for 52% starting utilization (the requirements, Interfaces
and outline). The plan sized it from an estimate of about 50,000 cells and 10,600
flops (228 x 91 um). The synthesized netlist is about twice that, so the outline was
set from the netlist at RTL freeze (run 21's synthesis, flow of 9855297, RTL of
cfdfe73) and is now held: the flow takes the die and core as fixed figures, and later
RTL changes cannot move them.

==============================================  ==================================  ====================
item                                            run 21 netlist                      source
==============================================  ==================================  ====================
registers, every one a scan flop                18,870                              synthesized netlist
clock gates                                     742                                 synthesized netlist
other cells                                     81,789                              synthesized netlist
cells in all                                    101,401                             synthesized netlist
cell area, flops at their scan twin's area      14,881 um2                          floorplan log
9 x fakeregfile_128x64, 8.36 x 33.60 um         2,528 um2                           macro LEF
4 x fakeregfile_64x64, 8.36 x 28.00 um          936 um2                             macro LEF
total                                           18,345 um2
core at 52%                                     35,279 um2
core, 440 rows                                  297.00 x 118.80 um
die, with 4 rows and 2.7 um of margin           302.40 x 120.96 um (36,578 um2)
==============================================  ==================================  ====================

Flat synthesis keeps unit names only on registers, so the registers are counted by
unit and the other cells in total.

=================  =========
unit               registers
=================  =========
line_tracker       12,221
merge              2,160
cpl_queue          1,695
wdata_intake       748
line_splitter      746
link_rx            551
link_tx            513
desc_intake        205
clock_reset        29
top level          2
=================  =========

The tracker dominates. Its 256 entries carry about 45 registers each (state, line
address, slot, waiting links) with their own next-state logic, which is most of the
difference from the plan's 1,024 state flops. ``TRACKER_WAYS`` stays 4. Four ways give
the 13 macros that the requirements place (nine buffer and four tag macros), and the
workload run with the RTL of 1d164f5 built at 3 ways measured 22.8 B per core cycle
against the 32 required, since two streams in flight fill 3-way sets (see Tracker
sizing above).

The die area is held to 36,600 um2 at most. The flow's Floorplan settings give the
die and core, and ``flow/check_floorplan.tcl`` holds the placed database to them.
Outside the macros the cells start at about 14,900 / (35,284 - 3,464), 47% of the
free core area.

Macros
------

The 13 macros form one row along the north edge, behind the logic that feeds
them. Every signal pin of these macros is on one long edge (the west edge in R0)
on M4. They are placed in facing pairs, one ``MY`` and one ``R0``, so that the
pin edges of a pair share one channel of about 12 um, with room for the hold
buffers on their pins. The row is 13 x 8.36 um of macros plus 7 channels of
12 um (six pairs and the single buffer macro), about 193 um of the 228 um edge
before any halo. The row ends at the east edge, so it spans about x = 35 to
228 um, and the north-west corner is left to the dq logic.

The nine buffer macros (four pairs and a single, about x = 35 to 170 um) sit
above the boundary between the ``wdata_`` and ``ltx_`` pin segments, so the 576
write bits come up from the south and the read data go down to ``ltx_dat``. The
four tag macros (two pairs, about x = 171 to 228 um) sit in the north-east above
``ltx_`` and ``lrx_``, so the snoop path from the ``lrx_`` port register to the
macro address and from the macro data to the ``ltx_rsp`` register is short. The
dq logic sits in the south-west near its pins, below the dividers. The line records
go from the splitter's output registers straight into the line queue beside
it, and the queue's head moves to the front buffer on the way to select, in one
core period.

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
(64 nm pitch). Clock, reset, scan and phase pins (88 in all, with 40 scan
inputs and 40 scan outputs) are on the west edge. ``clk_core`` sits near the
middle of the pins there, so that its tree reaches the north and south of the
core over about the same distance, and the flow moves the divider flops, their
clock muxes and the scan lockup latches into the rows beside it.

Power
-----

M1 and M2 carry the follow-pin rails. M5 and M6 straps run over the rows and
across the macros, whose supply pins are M4 stripes. An M8 and M9 mesh carries
the block's supply pins, and M7 straps every 10.8 um join it to M6. The macro
row draws most of the current, so the M8 straps run every 9.6 um, twice as
dense as M9, which costs no signal tracks. Signals stay on M1 to M7. Static IR drop is judged at
the workload's power with 4 mW per 128x64 macro and 2.5 mW per 64x64, so the
macros draw 46 mW. The limit is 3% per rail (21 mV at 0.7 V), and since the
block is one flat level, all of it belongs to this level.

Each M5 strap over the rows lands a via stack from M2 to M5 on every rail of its
net. The stack's M3 pads are 90 nm wide around the strap's centre, with three V2
cuts at the M3 track pitch of 36 nm, and their sides are 28 to 34 nm long. Every
M5 strap centre, the straps in the macro channels included, lies on an M3 track
(``flow/pdn.tcl``), so that the cuts sit on tracks and a wire on the second track
beside a pad is 18 nm from it, the kit's spacing. A strap off the tracks leaves
a wire closer than that to the pad's short side, which the flow's KLayout deck
does not measure, because its M1 to M3 spacing checks drop every marker that
touches an edge of 36 nm or less. Sign-off therefore also runs the project's
deck ``signoff/metal_spacing.drc`` over the whole die, which holds each pair of
facing edges to the rule of its two lengths.

Wire model
----------

Placement, the tree and global routing estimate wire parasitics from figures
per layer. The platform's figures come from a correlation on smaller designs
and give 0.173 fF per um for a signal wire, while run 33's extracted routes
carry 0.21 fF per um (median of the 19,182 nets of 20 um or more). On the 40
worst routed paths of run 33 the extracted nets had 25% more capacitance than
global routing had estimated for the same cells, and the +0.04 ps of global
routing became -124.7 ps. ``flow/layer_rc.tcl`` therefore raises the
capacitance of every signal layer by 22% and keeps the platform's resistance.
With it, run 33's global route reads -77.4 ps and the TNS of the routed
database. Run 37, laid out with the raised figures, still loses about 60 ps
from global routing to the extracted route (+0.04 to -59.9 ps, on 104
endpoints against run 33's 726), so the figure takes up most of the gap but
not all of it. Each new layout should be checked against its own extraction.

ECO after routing
-----------------

Setup and hold are repaired after detailed placement, after the tree and at
global routing, but the routed wires move both again. Run 24 read -0.45 ps of
setup and -0.9 ps of hold at global routing, and -136.6 ps and -11.2 ps routed and
extracted. One ECO round (``flow/eco.tcl``) therefore runs on the detail-routed
database before the filler cells, and the flow's fill and finish stages follow it
unchanged.

The round extracts the routed database with OpenRCX and the platform's rules,
reads the SPEF at both corners, and then reads the functional SDC with the tree in
place and ``scan_en`` free, as the flow does after the tree. It repairs slew and
capacitance, then setup on the worst tenth of the failing endpoints, then hold with
the hold buffers allowed for that step. The setup repair's buffering moves fail on
the routed database (RSZ-0075), so setup is repaired by sizing, threshold voltage,
pin swaps and cloning. Hold is repaired to the flow's own 5 ps over the limit.
The resizer's hold repair can stop on an endpoint that one buffer at its own pin
would mend, so every pin still under that margin afterwards gets up to three
HB1xp67 in front of it while it keeps 60 ps of setup slack
(``flow/hold_buffers.tcl``). On run 37's global route the resizer left a scan
link at -8.4 ps after 390 buffers that did not move it, and six buffers at the
pins took hold to +5.0 ps. The repair at global routing does not call it, since
the round repairs hold again on the routed wires.
Every net that the repair leaves alone is timed with its extracted wires, and only
the short nets of the new buffers are estimated. A margin of 15 ps (the 10 ps that
run 24 lost between global routing and extraction added) put 6,376 hold buffers into
run 24, where 30 endpoints failed.

Only the repair's own cells move. Every other placed cell is locked while the new
and resized cells are legalized. A threshold voltage swap keeps the cell's outline
and pins, so it keeps its place.

Every wire is then removed and every net is routed again, first globally with
the flow's own layers, capacity, pin access and resistance-aware layer
assignment, then in detail with the flow's own arguments and at most 30 passes.
The round prints the slack of the new global route before the detailed route
starts. The router's incremental mode, which keeps the wires of untouched nets,
diverged on run 33: the first pass reported 3.1 million violations at 30% of
the core and 5.0 million at 70%, at 49 GB. Routing only the changed nets
globally beside the others' wires gave them three to four times their length,
because the global router counted that capacity twice.

The round runs as three sessions. The first (``flow/eco.tcl``) times, repairs
and routes every net globally, and writes its database with the new guides.
The second (``flow/eco_route.tcl``) routes in detail under jemalloc, and the third (``flow/eco_check.tcl``) checks that every net is routed, extracts the
result and prints the same figures as before the round: worst setup and hold
slack at each corner and the counts of slew, capacitance and fanout violations.
Negative slack is printed but does not stop the flow. A tool error does. In one
session, the router's first pass took 28.7 GB beside 5.1 GB of timing data on
run 33 and was killed for memory, and under jemalloc the timing session crashed
in the routed-design check after its slew repair.

``flow/eco.tcl`` also has a round in shift for hold alone and a round that times
func again after it and prunes the shift round's buffers from func paths that
they made worse. Each would need another detailed route of about two hours,
so the flow does not run them.
