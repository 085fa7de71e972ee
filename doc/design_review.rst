=======================
Aqaba-WPA design review
=======================

Each row is a concrete case worked through the design, with the arithmetic or
trace that made it fail. Cases R1 to R12 were found in the architecture plan
before design work and fixed in the plan. Cases R13 to R19 came up while the
specification was written, and R20 to R22 are counterexamples of the protocol
models. R23 came up when the specification was brought in line with the built
pipeline, and R24 and R25 came from the first bench and flow runs. R39 to
R41 came from the bench's throughput figures, and R42 from a directed stream
that the bench's rate runs do not yet hold. R43 and later rows came from the area that
R39 to R42 added. R48 to R52 are faults seen at the block's ports on the RTL
laid out in runs 26 to 32, each with a directed test that failed on that RTL. Test names are the testbench's ``+test=`` plusargs. ``make model``
runs the two Murphi models (the link's messages, and the lookup pipeline with
its state flops, at several sizes), as written and once per fault run, which
breaks one rule and must report the matching error.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1 splitter pairing
     - The splitter took at most two lines per ``clk_dq`` cycle, both from one
       descriptor. Aligned 192 B descriptors took two cycles for three lines
       (24 B per core cycle), and a 4 KB write starting 32 B into a line took 33
       cycles for 65 lines (31.5 B).
     - serious
     - Lane 1 takes the first line of the next descriptor when the current one
       ends on lane 0. One-line descriptors stay at 16 B per core cycle, set by
       the descriptor port, and the specification says so.
     - ``test=workload`` (random lengths, odd line counts), ``test=kinds``
       (one-byte, long and page-crossing descriptors back to back)
   * - R2 slot per line number
     - The slot was the line number modulo 128, released in order. Packed
       1,000 to 1,500 B packets at unaligned offsets share a line every 16 to 24
       lines. The second copy waited a round trip for the first and held its
       slot for about 440 ns, and every later slot waited behind it, giving
       about 19 to 20 B per core cycle.
     - serious
     - Slots come from a free list, taken when the beat arrives and returned
       when its last half has been read. A line behind an older line to the same
       address takes its own way and holds only its own slot.
     - ``test=workload`` (packed, unaligned descriptors), ``test=hazard``
       (lines to one address, bytes of both writes checked in host memory)
   * - R3 set index from bits 11:6
     - 128 B packets, each at the start of a 4 KB page, all land in sets 0 and
       1. Four ways then allow 8 lines in flight, 2.4 B per core cycle, and
       1,500 B packets per page reach 28.5 B.
     - serious
     - The set index is a hash of three address fields (final form in R16). A
       line whose set is full waits at the head of the line queue while snoops
       go on.
     - ``test=stride`` (page-strided packets of each size), ``test=hazard``
       (six lines of one set)
   * - R4 tag write behind reads
     - A lookup's tag reaches the macro some cycles after later lookups have
       read it, and a read at the edge of a write returns the old word. A line to
       X two lookups behind another line to X missed, took a second way, and X
       was in flight twice, so partial merges lost bytes.
     - serious
     - Every lookup is also compared against the tags whose macro write is
       still in flight, held in two registers and compared in the compare
       stage. Since R28 the same-set spacing keeps a lookup of the set decided
       in the cycle before out of compare, so no compare is left in decide. The
       ``tag_ram`` model defines a read at the edge of a write (old word).
     - ``make model`` (pipeline), ``test=hazard`` (lines to one address a few
       lookups apart, with snoops between)
   * - R5 repeated snoops
     - A CPU polling a flag in the line sent a snoop that overtook the GNT on
       every retry. The line was reissued forever and its writes never completed.
     - serious
     - A line that meets a second conflict is sent as a PUSH with its byte
       enables, which needs no ownership and always completes.
     - ``make model`` (link, repeating snooper, no livelock), ``test=snoop``
       (repeated conflicts on one line, a polling reader)
   * - R6 slot life near 256 ns
     - A slot lived R + L with L about 20 ns. At R = 245 to 255 ns the rate fell
       to 30 to 31 B per core cycle, and a workload at 200 ns would never show
       it. Waiting for the data before requesting added the descriptor-to-data
       lag as well.
     - serious
     - Ownership is requested at lookup and the slot is taken at the data's
       arrival. A granted line without its data gives the line up to a snoop and
       is reissued. From the built pipeline the specification puts L at about
       26.5 ns with the front buffer of R37, and needs a lead of 20.5 ns at
       R = 250 ns and 25.5 ns at 255 ns, or R of at most about 229 ns with no
       lead.
     - ``test=workload`` at R = 250 ns (``FIGURE bytes_per_core_cycle``),
       ``test=stride`` with no lead at R = 232 ns
   * - R7 snoop latency
     - With a separate lookup address register an uncontended snoop took six
       cycles pin to pin (port register, address register, macro read, compare,
       decision, port register).
     - serious
     - The ``lrx_`` port register drives the tag macros' read address through
       the snoop-first select, and the decision writes the ``ltx_rsp`` port
       register. With the compare stage of R25 that is 4 edges from sampling
       the snoop to the host sampling the answer, against the limit of 5, and 5
       cycles from the host's launch.
     - ``test=latency`` printing ``FIGURE snoop_cycles`` for misses, hits on
       lines awaiting ownership and hits on granted lines without data
   * - R8 one arrival for three trees
     - Balancing all three clock trees to one arrival put ``clk_core`` at about
       370 to 420 ps, because each divided clock has about 180 to 200 ps of tap
       buffer, divider flop and mux ahead of its tree.
     - serious
     - ``clk_core`` is built to its 350 ps limit and the divided trees to
       420 ps. Crossings are timed with the offset, core-to-divided paths get
       hold buffers, and the path-class table states the offset.
     - clock report of insertion and skew per clock after the tree, crossing
       slack at SS and FF in the path-class table
   * - R9 GNT and snoop in one cycle
     - A GNT and a snoop decision for one line in one cycle both wrote its state
       flops. One order left the line waiting forever for a GNT already used, and
       the block stalled. The other wrote a line the host had been told was given
       up.
     - serious
     - Link responses update the state flops in the decide stage with the
       lookups. A GNT that meets a snoop decision for its line in the same cycle
       is stale.
     - ``make model`` (pipeline with the response path), ``test=snoop`` (GNT and
       snoop in the same cycle, and one and two cycles apart)
   * - R10 parked snoop in a flush
     - A snoop parked on an owned line whose data could not leave (no data
       credits), then ``rst_dq_n`` alone. The flush released the line without
       data and never answered the snoop, so the host's other requester hung.
     - serious
     - In a flush a line with a parked snoop is released by answering it, every
       other owned line by EVICT.
     - ``make model`` (link with the flush, fault run link-flush),
       ``test=reset_transport`` (``rst_dq_n`` and ``rst_dp_n`` alone while
       snoops are parked)
   * - R11 stale data after a reissue
     - The data beats of a stale GNT travel on their own sub-channel and could
       arrive after the reissue under the same TXID, and were merged as fresh
       data.
     - serious
     - A reissue waits until the stale GNT and all of its data have returned. No
       TXID is reused while a message for it can still arrive.
     - ``make model`` (link, unordered sub-channels), ``test=snoop`` (stale host
       data returned after the snoop)
   * - R12 hold in shift mode
     - ``SDFHx1`` checks hold on D in shift mode too, and there the divided
       trees arrive about one clock-to-output early, so functional crossings
       into ``clk_core`` need hold buffers in shift as well.
     - minor
     - No design change. The flow repairs hold in both modes.
     - shift-mode hold at FF in the sign-off run
   * - R13 pushes lost in a transport reset
     - A transport-side reset abandoned PUSH lines whose request the host had
       already taken. The host waited for data that never came, and the TXID was
       used again while the host still waited on it.
     - serious
     - In the flush, a PUSH whose request has left sends both PUSH_DATA beats
       with all enables 0. A line whose first beat has left sends its second
       beat from the buffer.
     - ``test=reset_transport`` and ``test=reset_all`` with push traffic in
       flight
   * - R14 host data without write data
     - Host data kept for lines whose write data had not arrived filled the
       merge queue, while the lines holding every buffer slot waited for host
       data behind it. The block deadlocked.
     - serious
     - Host data is always accepted. For a line without its write data it is
       dropped, the line gives its ownership back (EVICT, CMP) and asks again
       once its data arrives.
     - ``test=snoop`` (host data before the write data), ``test=stress``
       (random traffic with starved credits)
   * - R15 enables narrower than the coverage
     - A line covered whole by its descriptor, with some byte enables clear, was
       asked for without data (RD_OWN) and written whole, so the host's bytes
       under the clear enables were lost.
     - serious
     - The block honours the beat's enables. Such a line gives its ownership
       back (EVICT, CMP), asks again with RD_OWN_DATA and is merged. This is not
       a conflict.
     - ``test=kinds`` (enables unlike the coverage, full lines with enables
       clear keep the host's bytes)
   * - R16 page stride on the XOR hash
     - With the index from bits 11:6 XOR 17:12 XOR 23:18, 1 KB packets at the
       start of consecutive 4 KB pages stay within 16 sets. The 128 lines in
       flight share 64 entries, about 17 B per core cycle.
     - serious
     - Bits 17:12 enter the XOR bit-reversed. Four consecutive pages then use
       all 64 sets, two lines per set at R = 250 ns.
     - ``test=stride`` (1 KB packets at consecutive page starts)
   * - R17 requests overtaking data
     - On unordered sub-channels a younger line's RD_OWN_DATA could overtake the
       older line's WB to the same address, so the younger line merged host data
       without the older write.
     - serious
     - The host applies each ``ltx_dat`` beat before any request or snoop
       response sent in a later cycle, as stated in the interface. The younger
       line's request leaves in a later cycle than the older line's last beat.
     - ``test=hazard``, whose host model follows the rule, with the bytes of
       both writes checked
   * - R18 packed 128 B descriptors at offset 32
     - Each descriptor has three lines, and its first line is the last line of
       the one before. At R = 250 ns with an 18.5 ns lead a line holds its slot
       about 256 ns, but the younger copy of the shared line waits for the
       older one to leave and then needs a round trip of its own, so it holds
       its slot about 2R + 31.5 ns less the lead, about 513 ns. The mean over
       three lines is about 342 ns, so 128 slots give about 24 B per core
       cycle. With lookups a full lookahead ahead the slots no longer bind, but
       each descriptor lives about two round trips and the 64 descriptors in
       flight give about 22 B.
     - serious
     - Open. The younger line waits behind the older, so the shared line costs a
       second round trip. The run measures 22.79 B per core cycle with the
       changes of R39 to R42 (21.31 before). Sending the waiting copy as a
       PUSH once the older line has left, which needs no round trip, gave
       31.57 in a trial that was not kept: it changes the request that a WRITE
       line makes at the port, and ``test=snoop`` seed 4 failed because a push
       completes without the host while the host still held that line's
       request. Merging the younger line's bytes into the older line's slot
       (a masked write of its beat, the enables ORed into the mask macro)
       under the older line's ownership would keep the write kind. It needs
       the write-data intake to know, before the beat arrives, that the beat
       merges, and the tracker to hold the older line until that beat is in.
     - ``test=workload`` (``FIGURE packed128_bytes_per_core_cycle``)
   * - R19 descriptors in flight
     - At most 32 descriptors waited for their completion. An aligned 128 B
       descriptor lives about 285 ns to its completion at R = 250 ns, so full
       rate needs about 71 in flight, and 32 gave about 14 B per core cycle.
       Full rate needed an average of about 4.5 lines per descriptor, not the
       two that the descriptor port allows.
     - serious
     - Up to 64 descriptors of any kind wait for their completion. The
       completion queue holds 64 records of 23 bits, and CFG_RD values wait in
       a separate queue of four. Full rate now needs about 2.2 lines per
       descriptor on average, and aligned 128 B descriptors get about 28.6 B.
     - ``test=stride`` (128 B and 256 B packets)
   * - R20 late GNT after a snoop answer
     - Two full-line WRITEs to X take ways 0 and 1. Way 0's WB leaves and way 1
       sends RD_OWN. The host, still recording way 0 as owner, snoops X, and
       the block answers RSP_I for way 1, which is not yet granted. The host
       applies the WB, takes RSP_I, lets the other requester have X, and then
       takes way 1's RD_OWN and grants it. The block treated that GNT as stale
       and reissued, so the host got an ownership request for a line it
       recorded as held by the block.
     - serious
     - Every GNT that reaches the block in the cycle of the snoop decision or
       later is given back. Once it and its host data have arrived, the block
       sends EVICT under that TXID, waits for CMP, then reissues or falls back
       to a push. The host answers every EVICT with CMP and clears its record
       only if that TXID held the line. Give-backs count in neither REISSUES nor
       FALLBACKS.
     - ``make model`` (link, fault run link-late-grant), ``test=snoop`` (GNT
       held in the host past the snoop, GNT and snoop in the same cycle and one
       and two cycles apart)
   * - R21 host rules for snoops and push data
     - Three traces of the link model. A second SNP_INV for a line overwrote
       the snoop parked on it, and the first was never answered. Two PUSH lines
       used way 0 one after the other, and a data sub-channel that reorders
       beats mixed up their PUSH_DATA. An RSP_I sat behind PUSH_DATA beats
       whose PUSH request a host with its snoop out would not take, and the run
       deadlocked.
     - serious
     - Host obligations added to the interface: at most one snoop outstanding
       per line, the ``ltx_dat`` beats of one TXID taken in the order sent, and
       a PUSH request taken while a snoop of that line is out. The host also
       snoops only lines it records as granted to the block.
     - ``make model`` (link), ``test=snoop`` and ``test=stress`` (random
       snoops and push traffic under the host model, which keeps these rules)
   * - R22 RSP_I_WB in the cycle of the last WB beat
     - The host applies a data beat only before messages sent in a later
       cycle. An RSP_I_WB written in the cycle of the line's second WB beat
       could reach the host first, and the host gave the line away before the
       write-back.
     - serious
     - RSP_I_WB leaves in a later cycle than the line's last WB beat, and a
       waiting line's request in a later cycle than the older line's last beat.
     - ``make model`` (link, fault run link-response), ``test=snoop`` (owned
       line with its data ready, held back by a starved data sub-channel),
       ``test=hazard``
   * - R23 host data credits for partial lines
     - With the built pipeline a host data beat holds its ``lrx_dat`` credit
       from the edge that samples it until its half is read for the merge,
       and the credit pulse reaches the host three edges later. A host that
       answers at once turns a credit over in 8 cycles for beat 0 and 9 for
       beat 1. The eight credits then carry about 16 beats in 17 cycles, so a
       stream of partial lines reaches about 30 B per core cycle.
     - serious
     - The pulse of a credit freed in a cycle goes out at the next edge, past
       the count of credits owed, so a credit turns over in 8 cycles for beat 1
       and 7 for beat 0. The bench's partial streams measured 28.44 B per core
       cycle at R = 255 and 250 ns with the descriptor limit of R40 raised and
       the old credit return, and 32.00 with both.
     - ``test=stride`` (``FIGURE bytes_per_core_cycle_partial_255`` and
       ``_250``)
   * - R24 full sets in the mixed workload
     - In ``test=workload`` (mixed kinds, 128 B to 4 KB, packed and
       page-strided, R = 250 ns) some set has all four ways in flight in
       1,583 of 4,404 window cycles. A line at the head of the line queue
       waited for its set 10 times, 31 cycles on average and 76 at most, and
       every line behind it waited too. The line queue then filled and held
       the splitter in 70 of 1,101 ``clk_dq`` cycles, which the write data
       cannot make up: lookups fell behind the beats (requests 18.8 cycles
       after them), a slot was held 270 cycles against the 256 that 128 slots
       allow, and the run measured 29.76 B per core cycle. In 90 of 112 failed
       lookups a line of the full set was ready to leave and only queued for
       ``ltx_dat``, where a ready line waited 72 cycles on average.
     - serious
     - A new line whose set is full moves to a hold table of two lines, and
       lines of other sets go on. A later line of a held set is held behind
       it, so each set, and so each address, still takes lines in line order.
       The held line keeps its beat through a mark in the arrival queue. A
       ready line of the full set is sent next, out of its round-robin turn.
       The run then measured 31.83, with the buffer just full at the lead
       that the lookups reached and 11 ``clk_dp`` edges of the window with
       ``wdata_ready`` low. R39 closes it.
     - ``test=workload`` (``FIGURE bytes_per_core_cycle``), ``test=hazard``
       (six lines of one set, four in flight), ``make model`` (pipeline with
       the hold table, its mark in the arrival queue and the fallback, fault
       runs pipeline-hold-behind, pipeline-hold-late, pipeline-hold-busy and
       pipeline-hold-wake)
   * - R25 state update after the fixed compare
     - Placed at the slow corner, the tag macro read (240 ps), the tag compare
       and the state decision (ready at 840 ps) fan out to the state flops of
       all 256 entries through three buffer levels and reach them at 1,402 ps,
       460 ps past the 1.0 ns cycle.
     - serious
     - The tag match of each way is registered in its own compare stage, inside
       the macro's read cycle, and snoops take one more cycle (R7). A line that
       finds its set full cancels the line behind it. The decision at first
       still read the entry flops directly, which R28 replaced.
     - ``make model`` (pipeline, fault runs pipeline-newest and
       pipeline-cancel), placed timing per clock pair of run 3, where the tag
       macro no longer starts a failing path
   * - R26 host beat keep and flush fan-out
     - Placed in run 3, a host data beat's TXID selected one entry's keep flags
       out of 256 and the result went back to every entry (-580.5 ps), and the
       one flush register in the sequencer drove the classes of all 256 entries
       through seven buffer levels (-545.9 ps).
     - serious
     - Each entry forms the keep term from its own flags and the merge queue's
       room. Sixteen copies of the flush register, loaded exactly as the
       sequencer's own, each serve 16 entries.
     - testbench (all runs; the keep term is exact for the addressed entry),
       placed timing of run 4
   * - R27 younger request beside a parked answer
     - A line with a parked snoop is freed in the cycle its answer is written,
       and a younger line to the same address waiting behind it can send its
       request in that same cycle. The interface specification says the request
       leaves in a later cycle.
     - minor
     - A new line decided in the cycle in which the older line's answer is
       written now matches that line and waits behind it for one cycle, so
       its request leaves as a line action after the answer. Snoops still
       ignore the line in that cycle. The pipeline model checks that no
       request leaves beside a parked answer for its address, and the
       testbench's host fails a request for the address that it takes in
       the cycle of the RSP_I_WB, or after the snoop reached the block and
       before that answer.
     - ``make model`` (fault run pipeline-answer-order), ``test=snoop``
       (a younger line decided at 16 offsets around the parked answer,
       which fails at one of them on the RTL without the fix, once more
       with the answer held back by ``ltx_rsp`` credits after the older
       line has left, and a younger line behind a conflict on a line
       awaiting ownership and on one granted without its write data)
   * - R28 decision loop across the block
     - Placed in run 4, the decision stage still misses by 454 ps. It reads the
       flags of the looked-up set from 64 entries a way, decides and writes back
       into the entries in one cycle, and the tracker's flops spread over most
       of the 297 um core, so the loop crosses the block twice. After the clock
       tree (run 5) 5,680 endpoints fail, nearly all from the registered set
       decode, the worst at an entry's clock gate enable (-581.6 ps).
     - serious
     - The lookup has four stages. Compare gathers the set's entry flags beside
       the tag compare, from a one-hot set register made in select. Decide
       starts from registers and brings the flags forward by the command and
       events of the compare cycle. A write stage with its own set decode per
       way updates the entries one cycle later, applying its command ahead of
       that cycle's events, so a GNT of the decision or write cycle is still
       stale. Select keeps two operations of one set a cycle apart, so the
       decide-stage compare with the write register of R4 is gone. The order
       queue writes its items from a register. The uncontended snoop still
       takes 4 edges. The line rule of a line leaving in the decision's cycle
       is now also needed for progress. Placed in run 7, the worst
       ``clk_core`` slack went from -450.3 to -193.8 ps and the failing
       endpoints from 4,584 to 1,260. The select stage's full-set cancel, the
       decide stage's tail into the request port and two unregistered
       broadcasts to the entries (the decide-stage operation and the leaving
       transaction ID) are taken up in R35.
     - ``make model`` (pipeline with the write stage, fault runs
       pipeline-spacing, pipeline-forward, pipeline-conflict-hold and
       pipeline-freed), placed timing of run 7, bench run of the four-stage lookup
       (``test=workload`` 31.83 B per core cycle, ``test=latency``
       ``FIGURE snoop_cycles`` 4, ``test=snoop``)
   * - R29 clock gates on late enables
     - With the tree in place (run 4) the worst setup endpoints, at -576.6 ps,
       are clock gate enables: the merge entries' gates (enabled by the host
       beat's keep decision), the request port gate (enabled by the lookup
       decision) and the hold table's gate. A gate's clock pin sits above its
       registers in the tree, so its enable has less time than a flop's data.
     - serious
     - The three gates now open on early terms: every beat arriving for the
       free merge entry (only a kept beat marks it used), every operation in
       the decision stage for the request payload, and every new line that
       could be held. Run 5 then showed two more such gates, each entry's
       descriptor gate (-581.6 ps) and the arrival queue's entry gates
       (-390.5 ps), which are still open. Early enables for them passed the
       testbench but failed the random-start run of the mutant check (a
       request for no line in flight after reset), so they were taken back.
       With R28 the descriptor gate takes its enable from the write stage's
       registers through one AND gate, and the arrival queue writes its items
       one cycle after the push, from a registered item and a registered
       two-part index decode. Not yet placed.
     - testbench (all runs), timing after the clock tree in runs 5 and later
   * - R30 divider flops at the tree root
     - In run 4 the divider flops were put at the root of ``clk_core`` to keep
       the divided trees short. They are scan flops, and the chains run from
       them into registers about 500 ps later in the tree, so the scan input
       hold misses by up to 497.6 ps of skew, and the tree still reached about
       560 ps of insertion on ``clk_core`` against 350.
     - serious
     - Scan stitching puts each divider flop last in its chain, so it drives
       only a scan output pin; the hold miss at that scan input is gone in
       run 5. The insertion on ``clk_core`` (about 590 ps in run 5) is still
       open.
     - clock tree reports of runs 4 and 5
   * - R31 link credits, data take and host beat keep
     - Placed in run 5, four ``clk_core`` path groups through the link units
       and the merge queue were 25 to 30 gates deep. A host beat's TXID ran
       through the tracker's keep select, the merge queue's allocation and a
       credit sum into the returns register (-401.0 ps) and into the entry
       flags (-314.7 ps). The data scheduler's take compared the raw
       ``ltx_dat`` credit count ahead of the round-robin search (-259 ps), and
       the request credit counter added the send from the decision stage
       (-171 ps). The merge queue's room test, a count over its entries, also
       fed the keep term of every tracker entry.
     - serious
     - The merge queue registers only the keep bit of an arriving beat and
       applies it to the entry flags a cycle later, forms both credit sums
       ahead of the decision, and reads its room test from registers worked
       out a cycle ahead for both outcomes. The take is the pick register's
       valid ANDed with one scheduler flop, the request and snoop response
       counters select between precomputed next counts, and the host beat's
       TXID and beat load on the ungated clock. No port event moves. In a
       flattened Yosys and ABC mapping to the RVT slow-corner cells, the
       deepest TXID-to-returns path fell from 27 to 17 cells, ``done_valid``
       to the request counter from 20 to 11, and merge queue to tracker entry
       from 28 to 17. The take into the data pick register stays at 28 cells,
       27 of them in the tracker's round-robin search, which is still open.
     - testbench (all runs), mutants, placed timing of the next flow run
   * - R32 completion limit with the port register full
     - An intermediate version of the R28 lookup changed the traffic timing of
       ``test=stress +seed=8`` so that the run failed at cycle 6100 with
       "desc_ready let 65 descriptors wait for their completion". The ready
       term of ``desc_intake`` counts the records in ``cpl_queue`` but not the
       one held in the ``cpl_`` port register while ``cpl_ready`` is low, so 64
       queued records and one in the port register make 65.
     - serious
     - The room test of ``desc_intake`` adds the record held in the ``cpl_``
       port register to the queue level. The failing timing does not occur
       with the final R28 lookup, and a trial of the link unit changes of R31
       met the same failure in ``test=stress +seed=7`` under coverage. A
       directed phase at the end of ``test=stress`` now holds ``cpl_ready``
       low until 64 descriptors wait with a record in the port register, and
       fails with the limit error on the RTL without the fix.
     - ``test=stress`` (seeds 7 and 8), completion limit phase
   * - R33 divider flops into their scan outputs
     - The divider flops are clocked at the root of ``clk_core`` (R30), about
       half a period ahead of the other registers. Last in their chains, they
       drive ``scan_out`` directly, and after the tree of run 6's trials that
       port missed hold by 235 ps at the fast corner. Hold repair placed 7,587
       buffers elsewhere and left it at -225 ps.
     - serious
     - Each of the two chains ends in a lockup latch (``DLLx1``, open while
       the root clock is low) on the root clock, placed beside the divider
       flop at the ``clk_core`` pin. ``scan_out`` then changes half a period
       after the flop, with no extra shift stage. Sign-off allows the two
       latches by name.
     - ``scripts/scan_shift`` (chains through the latches), clock tree and
       timing of run 7
   * - R34 take and keep paths into the link units at placement
     - Placed in run 7, two paths left by R31 still missed. The data
       scheduler's take ran through the whole two-level search of the data
       pick, because an accepted pick was masked and moved the search's start
       in its own cycle: -160.7 ps into the pick register's member bits (16
       endpoints) and -94.7 ps into its group bits. A host beat's keep
       decision went through the merge queue's choice between two credit sums
       into the returns register (-91.7 ps).
     - serious
     - The merge queue registers the freed count and a drop bit and adds them
       after the registers, so the keep bit ends at one gate and each credit
       pulse keeps its cycle. The scheduler never takes in two consecutive
       cycles, so the data pick needs neither the mask nor the same-cycle
       start, and the sign-off mutant check proved that holding one bit of
       that mask open changes no output. Without them (MASK_ACCEPTED 0) the
       take only loads the pick's position registers, and the testbench
       passes with the same pick order and figures. The mutant check then
       draws the service pick's start mask instead, whose only effect is
       the order of line actions, which the specification leaves free, and
       that mutant survives (28 of 30). It stays listed as a survivor until
       the testbench can see a starved line. The
       flush copies reached the service pick's valid at -55.5 ps. Its valid
       is now the OR of the registered group's requests, ahead of the
       member search, and its member and group registers (-42.6 and
       -33.0 ps) are still open. Not yet placed.
     - testbench (all runs), ``test=latency`` (every entry of every way
       holds the only ready line once, and its second WB beat must enter
       the port register no later than 6 edges after its GNT), mutants,
       placed timing of the next flow run
   * - R35 last long tracker paths at placement
     - Placed in run 7 at the slow corner, ``clk_core`` misses by up to
       193.8 ps on 1,260 endpoints, and the large groups are in the tracker.
       The leaving TXID ran through a decoder and a select of the parked flags
       over all entries into every entry's phase (-158.0 ps, 516 endpoints).
       The choice of a parked answer, which depends on the operation in
       decide, reached every entry through an unregistered decoder (-170.9 ps).
       The full-set cancel register chose the line queue record ahead of the
       set hash and the macro address (-193.8 ps, 64 endpoints). The decision
       ran the full phase of each way through the set-full test into the
       request port (-188.4 ps), the request credit counter (-168.5 ps) and the
       write stage, tag write and hold table registers (-170.1 to -76.0 ps).
     - serious
     - The leaving line and the parked answer reach the entries from a decode
       register of one flop per entry. The leave is decoded from the data
       scheduler's data stage and lands in the same cycle as before. The answer
       lands one cycle after it is written, and decide also ignores a line
       answered in the cycle before. A line waiting behind a leaving line reads
       the parked flag of that entry, in its own set. Select counts the new
       lines in compare and decide from two registers loaded with each cycle's
       cancel, and hashes the three queue records before the count picks one.
       Line decisions take a short form of each way's validity without the
       flush, which cannot meet a line in decide, and the request credit
       counter takes the credit from a register one cycle after the port
       register, with select holding that credit back meanwhile. The line queue
       forms both next counts, so the late pop only picks one. Snoop and line
       action decisions still use the full phase, so the request port register
       and the write stage's park, conflict and service bits keep a deep path.
       Not yet placed.
     - ``make model`` (pipeline with the delayed answer, fault run
       pipeline-answered), testbench (all runs), mutants
   * - R36 select stage and broadcasts at placement
     - Placed in run 9 at the slow corner, ``clk_core`` misses by up to
       321.6 ps on 449 endpoints. The worst paths start at the compare
       stage's operation code. Select decoded it and the decide stage's code,
       added the request and answer credits they hold, compared the sums with
       the credit counters and ran the priority chain, and the chain's result
       then steered ``s1_addr`` (-321.6 ps), the service pick's masked search
       (-263.9 ps), the set decode for compare (-160.7 ps) and the tag macros'
       read address (-150.1 ps), with about 600 ps of that in wires and
       buffers. Registers that reach many entries missed too: the arrival
       queue's event flag through the choice between a queue event and a
       held line's kept beat into every entry's phase (-83.9 ps), the write
       stage's set decode, which each line of a set also read for its
       neighbours' park command (-71.6 ps, and -107.4 ps into the data
       pick), and the leader of an allocated line, one register per way
       (-64.0 ps). The line queue's head pointer reached the macro address
       and ``s1_from_queue`` through a binary row decode, the set hash and
       the lookahead adder (-93.1 and -78.3 ps), and the decision's lookup
       ran through the arrival queue's push into its tail (-34.1 ps).
     - serious
     - Compare and decide keep their operation's kind in flops of their
       own, and the credit tests compare each counter with constants.
       The macro set and the line record are chosen by candidate terms
       that leave out the candidates ahead and the shared request
       credit, and only the operation's valid and kind wait for the
       whole chain. Compare registers the snoop address and the line
       record separately and picks one by kind, and the macros read
       whenever a candidate is present. The service pick runs its search
       also as if its offer were taken, so the take only selects a
       result. Select takes the same operations in the same cycles, and
       the bench figures are unchanged. In a flattened Yosys and ABC
       mapping of the tracker to the RVT slow-corner cells, the deepest
       path from the compare stage's registers to the compare registers
       fell from 15 to 12 cells, into the service pick from 18 to 13,
       and none runs from the operation code into the address or record
       registers (12 before). The line queue's read into the macro
       address (18 cells) was then shortened too: the queue stores each
       record's set and keeps its head rows one-hot, the lookahead limit
       less one and less two is registered, and each held set is
       compared before the retry choice. The deepest path into the set
       decode for compare went from 19 to 15 cells and into
       ``s1_from_queue`` from 18 to 13. The arrival flag, the leader and
       a flag for a park landing on the leaving line are copied per
       group of 16 entries, and arrivals are decoded once for each
       source, so each set decode flop now serves its own entry alone
       and the arrival flag reaches an entry's phase through 15 cells
       instead of 21. The data pick's own search from the entries' ready
       flags is unchanged. The changes add 214 flops (203 in that
       mapping). The link units' TXID registers into the entries and the
       merge queue's keep bit (-64.9 to -35.4 ps) are left, because
       copies of them would need new ports on the top level, and so is
       the lookup into the arrival queue's tail, where forming the push
       for both values of the lookup gave no shorter mapping. Placed in
       run 11, ``clk_core`` missed by up to 269.7 ps on 91 endpoints
       (TNS -5.0 ns, from -41.1 ns on run 10), and after the tree and
       hold repair the flow read -69.8 ps and -0.15 ns.
     - testbench (all runs), mutants, placed timing of run 11
       (``runs/run11.rst``)
   * - R37 line queue head, data pick and flush done at placement
     - Placed in run 11, the line queue's head row reaches ``s1_valid``
       through the head record multiplexer and a set compare across the
       block (-269.7 ps), the write stage's set decode reaches the data
       pick (-214.8 ps on 16 endpoints), the entries' phases reach
       ``flush_done`` (-123.5 ps) and the link's data TXID reaches the
       merge queue's keep bit (-105.5 ps). The first fixes, placed as run
       12, registered each queue entry's match with the set that select
       sends to the tag macros. The snoop buffer's head pointer then read
       the head record, and the set hash, the busy compare and the choice
       followed in one cycle into the macro address (-246.8 ps, 666
       endpoints, TNS -64.8 ns).
     - serious
     - Met at placement. Setup is now repaired right after detailed
       placement, as it was after the tree, and with the frozen tracker RTL
       run 19 placed at -39.1 ps on 9 endpoints (TNS -0.09 ns), against run
       17's -225.2 ps on 135 on the same netlist, with select's loop between
       the line queue and the snoop port as the worst path. The front buffer
       of the fourth attempt below removes that loop, and with both it
       placed at -2.5 ps (TNS -0.005 ns, run 20). Of the RTL attempts, the
       first is given with the finding. The second (run 14) went as follows. The snoop buffer keeps its head record and set in
       registers loaded with the record at the head in the next cycle, so
       select reads a buffered snoop's set from a flop. While the buffer
       is empty the ``lrx_`` port register still drives the macro address
       (R7), and the uncontended snoop takes 4 cycles. Each queue entry
       compares its set with compare's set, and a one-hot head position
       picks the match bits. The pickers register the masks above their
       last pick. Run 12's per-group copies, keep registers, group counts
       and head full bit are back, and the data pick's conflict mask is
       now one flop per entry. A first beat without merge room sets only
       the entry's lost flag, at its register, and the merge queue's empty
       test reads registers only, so ``flush_done`` can rise a cycle later
       after the last host beat. The kind of an allocated line is copied
       per group, and each way decodes host beats from its own copy of the
       data TXID. The bench figures are unchanged. Placed in run 14, the
       first set gave -148.8 ps on 565 endpoints (TNS -22.4 ns) and the
       second -237.9 ps on 212 (-10.7 ns). Every family above is gone, but
       select's own loop now crosses the core, between the line queue at
       the west edge and the snoop port and tag macros at the east edge.
       A set column apart from the queue's records did not move the sets
       (-235.6 ps) and was taken out. That loop, the data pick's search
       (up to -115.5 ps) and the hold table's paths into the order queue
       (up to -84.4 ps) were left. Against run 11 only the worst slack
       improved, while the failing endpoints and TNS grew, the cells rose
       to 102,309 and two new control mutants survived, so the attempt was
       reverted as well and the frozen RTL stands. Run 17 still read
       -225.2 ps on 135 endpoints (TNS -5.6 ns) in the queue head family. A
       fourth attempt (run 18) puts a front buffer of four records in flops
       between the line queue and select. Select takes new lines, their sets
       and the set-busy terms from it alone, decide pops its slot 0, and the
       queue's head moves in whenever slot 3 is free, a choice made from
       registers, so the move has a whole cycle to cross the core. A record
       reaches select 1 ns later (L = 26.5 ns), and the bench reads 31.767 B
       per core cycle and 4 snoop cycles. Placed, the queue head families
       are gone and ``clk_core`` misses by 96.8 ps on 70 endpoints (TNS
       -2.3 ns). The placer leaves the front buffer beside the queue, so
       select's inputs still cross the core once. Three further placements
       (write stage copies kept per way, a registered head full flag in the
       order queue, the sets apart from the records) and a region for the
       front buffer (GPL-0307) gave -82.7 to -166.9 ps with up to 538
       failing endpoints, in units that they did not touch, and were
       reverted. The front buffer is kept, since with the setup repair after
       placement it leaves 2.5 ps against 39.1 ps without it.
     - testbench (all runs), coverage, mutants, ``scripts/reset_seeds``,
       placed timing of runs 11, 12, 14, 18, 19 and 20 (``runs/run11.rst``,
       ``runs/run14_place.rst``, ``runs/run18_place.rst``,
       ``runs/run19.rst``)
   * - R38 block reset from a random start state
     - ``test=reset_all`` failed for 4 of 150 Verilator random-reset seeds
       (109, 113, 135 and 136) with a request or a completion for nothing in
       flight 14 to 19 cycles after the start. In seed 113 the sequencer
       starts in its stop with the core reset on. It takes the pin's low
       samples there and only waits, so the dividers restart at cycle 8 and
       the core domain leaves reset at that edge, while the dq domain has had
       no ``clk_dq`` edge with its reset since power-up. The line queue takes
       two records from the splitter's output registers, and one leaves as a
       request at cycle 14. Seeds 109 and 135 start in the drain past the
       count of the reset request with the request flop at 0, so the transport
       resets are first requested in the stop. With the pins low for 20
       cycles, as ``test=reset_core`` and ``test=reset_transport`` start, 8 of
       200 seeds failed the same way, some with ``wdata_ready`` high before
       the domain could leave reset.
     - serious
     - Every state of the sequencer now goes to the same point under a low
       ``rst_core_n``. In the drain a low sample holds the count at 4, where
       the transport resets are requested, so the dividers run while the pin
       is low and stop 12 core cycles after its last low sample. A low sample
       in the stop returns the sequencer to the drain, and the pin opens the
       divider gate at the same edge. Every drain then ends with at least 12
       core cycles of transport reset on running clocks before the stop,
       whatever the start state. A pulse of up to 5 core cycles from normal
       operation gives the same sequence as before. A longer pulse lengthens
       the block reset by the cycles beyond 5, where the dividers used to wait
       stopped for the pin.
     - ``scripts/reset_seeds`` (every reset run of the bench from Verilator
       seeds 1 to 150, with random start states), ``test=reset_all``,
       ``test=reset_core`` and ``test=reset_transport``
   * - R39 lookups tied to the data rate
     - The splitter made at most two lines per ``clk_dq`` cycle, the rate at
       which the write data comes, so the lookups gained on the data only
       while ``wdata_ready`` was low and lost that lead for good whenever the
       splitter waited. In ``test=workload`` seed 1 the sets 0x28 to 0x2f were
       full at once, the hold table filled, and the line queue held the
       splitter for 5 ``clk_dq`` cycles from cycle 1,433. The lookups fell
       from about 7 lines ahead of the data to 2 lines behind it. One round
       trip later every slot held a line waiting for its GNT, ``ltx_dat`` had
       nothing to send for 20 cycles and ``wdata_ready`` was low at 15
       ``clk_dp`` edges of the window. The run measured 31.77 B per core
       cycle, and workload seeds 1 to 8 gave 31.63 to 32.00.
     - serious
     - While the current descriptor has three lines or more left, the
       splitter sends a third line after lane 1, as three flags beside the
       two records, and the line queue takes up to three lines per
       ``clk_dq`` cycle with the same room rule. The lookups then run ahead
       of the data up to ``LOOKAHEAD`` and make up a lead they lose. Workload
       seeds 1 to 8 measure 32.00, the requests lead their beats by about
       100 core cycles, and the packed 128 B figure rises from 21.31 to 22.46.
       A host faster than about 2 ns x ``LOOKAHEAD`` now sees host data ahead
       of the write data for partial lines unless the limit is lowered, as
       the specification states.
     - ``test=workload`` seeds 1 to 8 (``FIGURE bytes_per_core_cycle``),
       ``test=stride`` (page-strided packets and the kind and mix streams),
       testbench (all runs), mutants and coverage
   * - R40 descriptors in flight for partial lines
     - A stream of partial lines comes as descriptors of two lines at most,
       because a longer write has full lines between its ends. A two-line
       descriptor lives about 292 ns at R = 255 ns, so full rate needs about 73
       in flight, and at most 64 could wait for their completion. In the
       bench's partial streams ``desc_ready`` held a descriptor back at 176
       and 154 ``clk_dq`` edges of the window with 62 to 64 waiting, and the
       streams measured 27.31 and 27.79 B per core cycle at R = 255 and 250 ns.
     - serious
     - Up to 96 descriptors wait for their completion. The completion queue
       and the retire table hold 96, the sequence number counts 0 to 95 and
       ``retire_count`` has 8 bits. With the credit return of R23 the partial
       streams measure 32.00 at both round trips. The cost is about 1,300
       flops: 1,695 to 2,436 in the completion queue and 550 to 811 in the
       retire table (yosys of each module alone, 4,961 to 7,710 and 4,425 to
       6,523 generic cells), and one more bit of descriptor number in each
       tracker entry and pipeline register.
     - ``test=stride`` (partial and mix streams), ``test=mix`` (completion
       limit at 96 with ``+descriptors_waiting=96``)
   * - R41 hold table in the mixed streams
     - The bench's mixed streams give descriptors just the lead that full rate
       needs, and nine in ten of them have two lines, so the lookups cannot
       gain on the data and every wait at the head of the line queue is lost.
       At R = 250 ns (``test=stride`` seed 2) a set was full while pushes and
       owned lines waited in it for ``ltx_dat``, the hold table of two lines
       filled, and the line queue held the splitter at 10 of 25 ``clk_dq``
       edges. The lookups fell from 10 lines ahead of the data to 7 behind, and
       the stream measured 31.78 B per core cycle (31.88 at 255 ns).
     - serious
     - The hold table holds four lines. The mixed streams measure 32.00 at
       both round trips for seed 2. Over seeds 2 to 7, 4 of the 12 mix figures
       still miss, the least 31.80 (seed 3 at 250 ns), against 9 of 12 and
       31.61 with two lines, and every full, partial and push figure is 32.00.
       The two more entries cost about 190 flops. R42 makes it six. The
       misses that are left come from host data waiting for ``lrx_dat``
       credits while full lines hold ``ltx_dat`` (see R42). In seed 7 at
       255 ns (31.66 with six lines) about 20 lines were ready at a time, a
       partial line waited 14 cycles for its turn, a merge entry was held 17
       cycles, ``lrx_dat`` carried 0.33 beat per cycle with host data queued
       at the host in 83% of the cycles, and the slots filled (126 of 128).
       No set was full for long (12 lines found the hold table full in 4,000
       cycles). The bench gives these streams the least lead that full rate
       needs, which assumes that a line leaves as soon as it is ready. From
       its beat to its last ``ltx_dat`` beat a line took 252 ns on average,
       which leaves no room in the 256 ns that 128 slots allow, so every
       cycle spent waiting for ``ltx_dat`` or for host data costs a cycle of
       the data port.
     - ``test=stride`` (mix streams), ``test=workload``, ``make model``
       (pipeline model with its hold table of one and two lines)
   * - R42 three-line descriptors with gaps
     - Descriptors of exactly three lines, the first and the last partial,
       each starting 8 lines after the end of the one before, offered as fast
       as ``desc_ready`` takes them, with beats following at once and a host
       that answers credits at once. With the third splitter lane and 64
       descriptors the stream read 31.72, 31.49 and 30.87 B per core cycle at
       R = 100, 120 and 140 ns (32.0 with two lanes), with 64 descriptors
       waiting and up to 75 ``clk_dp`` edges in the window with no beat to
       offer. The third lane brings the lookups up to ``LOOKAHEAD`` ahead of
       the data, which at these round trips makes no line leave earlier but
       adds up to 64 lines in flight. With 3 lines in every 11 used, the set
       hash then puts five or more of them in some sets. A line that finds its
       set full waits about a round trip for a way, and every younger
       descriptor waits for its completion. Host data for the partial lines
       also queues at the host, because a ready partial line waits about 5
       cycles behind full lines for ``ltx_dat`` and the eight ``lrx_dat``
       credits then carry 0.66 beat per cycle, the stream's whole need. A
       descriptor lived 359 ns at R = 140 ns against 179 ns by the
       specification's estimate. After R23, R40 and R41 the stream read 32.0
       up to 140 ns on seeds 1 to 8, with 93 to 96 descriptors waiting, but
       31.86 to 31.95 at 145 ns and 31.55 to 31.74 at 150 ns.
     - serious
     - The hold table holds six lines. The stream reads 32.0 up to 145 ns on
       seeds 1 to 8 and on five of eight at 150 ns (least 31.91). The mix
       figures of ``test=stride`` seeds 2 to 11 miss in 2 of 20 cases (least
       31.66), against 8 with four lines, and the packed 128 B figure rises
       from 22.37 to 22.79. From about 155 ns on this stream puts more lines
       into some sets than 4 ways and six held lines carry (31.5 to 31.8 at
       160 ns, 27.3 at 220 ns, while two lanes read 30.37 at 160 ns). That is
       a limit of the tracker's sets, not of the descriptor count. With the
       hold table of four, a limit of 128 changed no figure, and 5 ways gave
       32.0 up to 180 ns (seed 1). The
       specification states the set spread that full rate needs and corrects
       the descriptor life. Three-line descriptors with no gap reach 32.0 up
       to R = 255 ns. The retry choice of the hold table grows from four
       candidates to six on the path from select to the tag macro address,
       which has not been timed. The two more entries cost about 210 flops
       (record, set, slot, TXID, flags and order bits of each).
     - the directed stream at R = 100 to 220 ns, seeds 1 to 8 (to join the
       bench's rate runs), ``test=stride`` (mix streams), ``test=workload``
       (``FIGURE packed128_bytes_per_core_cycle``); review: no fault found (cycle-for-cycle state hashes against the table of four at 3, 4 and 5 ways, a crowded-set stress run, six held lines of one set and a full table reached)
   * - R43 retire table adders
     - With R39 to R42 the start utilization in the held outline read 55.95%
       (synthesis and floorplan of the flow on the merged RTL), outside the
       floorplan check's 52 +- 2 points. The synthesized netlist gained 1,711
       flops and 1,253 um2 of cell area. Of the flops, 741 are in the completion
       queue, 263 in the retire table and 256 in the tracker entries'
       descriptor numbers. In a synthesis of each unit alone the retire table's
       logic doubled (368 to 739 um2), because each of its 96 counts added up
       to three lines and took away one in every cycle.
     - serious
     - The count of a descriptor is loaded with its line count when its first
       line record is captured and only counts down as its lines resolve. The
       splitter sends a first-line flag per lane and one line count in place of
       the last-line flags. Cell area falls by 111 um2 and the start
       utilization to 55.64%. Every bench figure is unchanged.
     - testbench (all runs), mutants and coverage, ``scripts/xcheck``,
       ``make floorplan``; review: no fault found in 108 bench runs with a line-count checker, and the splitter lanes text of the specification now says that the count is read only beside a first-line flag
   * - R44 descriptor number in every entry
     - After R43 the start utilization read 55.64%. Each of the 256 tracker
       entries kept its line's descriptor number (1,792 flops), and the number
       passed through the line queue, the front buffer, the lookup pipeline,
       the hold table and a 16-bit select of the pick record, only to be read
       once, when the line leaves.
     - serious
     - The number is kept per buffer slot, in a table of 128 entries written at
       each pairing of a beat with its line. Beats pair in line order, so the
       number follows from a first-line flag that the line records carry and
       that waits in the order queue beside the TXID. The data scheduler reads
       the table at the slot of its read stage. The netlist has 923 flops
       fewer, 128 clock gates more and 208 um2 less cell area, and the start
       utilization reads 54.86%. Every bench figure is unchanged, and the
       resolves and ``retire_count`` are the same cycle for cycle in 14 bench
       runs outside flushes. In a flush the leaving pushes carry no slot and
       the retire table is held in reset, as before.
     - testbench (all runs), mutants and coverage, ``scripts/xcheck``,
       ``make floorplan``; review: no fault found; ``make -C formal survivors`` needs the entry comparison of the next commit (327e427)
   * - R45 repeated fields on the descriptor side
     - After R44 the start utilization read 54.86%. Each of the 96 completion
       records kept a status and a write flag that follow from its opcode and
       one bit, and each of the splitter's eight entries kept a sequence number
       one higher than the entry before it.
     - minor
     - A completion record keeps the opcode and one flag (21 bits in place of
       23), and the status and write flag are formed at the queue's head. The
       splitter counts the number of its oldest descriptor itself, and
       ``desc_intake`` no longer numbers descriptors. The netlist has 248 flops
       fewer, and the start utilization reads 54.69%. Every bench figure is
       unchanged.
     - testbench (``test=kinds`` and ``test=stress`` send bad and
       configuration descriptors of every status), mutants and coverage,
       ``scripts/xcheck``, ``make floorplan``; review: no fault found; the header comment of ``rtl/desc_intake.v`` still names the sequence number and is corrected with the next RTL change
   * - R46 decode and copy registers in the tracker
     - After R45 the start utilization read 54.69%. The leave and the parked
       answer each reached the entries through 256 decode flops, one per entry.
       Each held line kept a TXID whose set bits repeat its held set, each line
       queue record kept the hash of its own address, and each entry had a
       clock gate for a leader of two bits.
     - minor
     - The leave and the answer are decoded into one flop per set and one per
       way (136 flops for both), and each entry ANDs the two, as it does for
       the link's events. A held line keeps only the way of its TXID. The set
       is hashed as a record moves from the line queue into the front buffer.
       The leader loads through an enable. The netlist has 484 flops and 256
       clock gates fewer, and the start utilization reads 53.94%. Every bench
       figure is unchanged, and the resolves and ``retire_count`` are the same
       cycle for cycle in nine bench runs. The AND now sits between the decode
       registers and the entry flops, and the hash between the queue's head
       select and the front buffer, and neither has been timed.
     - testbench (all runs), mutants and coverage, ``scripts/xcheck``,
       ``make floorplan``; review: no fault found (state hashes identical cycle for cycle against the RTL before it in the 12 bench runs and a crowded-set stress run at 3, 4 and 5 ways, with checks on the old decode flops and held TXIDs)
   * - R47 selects repeated per count and per entry
     - After R46 the start utilization read 53.94%, 0.06 points inside the
       check. Each of the retire table's 96 counts had its own decrement and
       zero test, although at most one line resolves per cycle and only the
       oldest count is tested. Each tracker entry selected its leader's freed
       flag twice, once through the register and once through the new
       line's leader.
     - minor
     - The resolving count and the oldest count are read through one shared
       select each, and the count less one is written back. An entry selects
       the freed flag once, through the leader's next value, since a line in
       ``WAIT`` is never allocated over. The leader register is as wide as
       the way count needs (2 bits at 3 and 4 ways). Cell area falls by 184
       um2 and the start utilization to 53.42%. Every bench figure is
       unchanged, and the resolves and ``retire_count`` are the same cycle
       for cycle in nine bench runs.
     - testbench (all runs), mutants and coverage, ``scripts/xcheck``,
       ``make -C formal survivors``, ``make floorplan``; review: no fault found (the retire table proved equivalent to the one before it with Yosys, 1,343 of 1,343 signals, and no line allocated over an entry in WAIT in any run)
   * - R48 take in the first flush cycle
     - A one-line WRITE has its beat in and its request sent, the host holds
       the GNT and every ``ltx_dat`` credit is free. ``rst_dp_n`` falls after
       core edge f for 5 cycles, and at f+13 the GNT (or the last host data
       beat) and SNP_INV for the line are sampled together. The pick register
       loaded the line at f+15, the data scheduler took it in the first flush
       cycle, and the snoop decided in that cycle answered it as a flush
       conflict: RSP_I at f+16, then both WB beats at f+18 and f+19, a lost
       update at the host. A ready line whose ``ltx_dat`` credit came back at
       f+15 failed the same way.
     - serious
     - The data scheduler takes no line in the first flush cycle. An owned
       line leaves in a flush only if it was taken before it, and no beat
       follows an RSP_I.
     - ``test=flush_race`` (GNT, RD_OWN_DATA GNT, last host beat, write beat
       and credit events around the flush start, ``rst_dp_n`` alone and with
       ``rst_dq_n``); the host model fails any WB of a line after its RSP_I
       in every run
   * - R49 flush answer behind a request credit
     - A line granted with the block's last ``ltx_req`` credit is ready with
       no ``ltx_dat`` credit and has SNP_INV parked on it. Both transport
       pins go low for 5 cycles, and the host then gives ``ltx_rsp`` and
       ``ltx_dat`` credits but no ``ltx_req`` credit. Select offered a line
       action only while a request credit was free, so the RSP_I that gives
       the line up waited 2,000 cycles and the ports stayed closed. A host
       that returns request credits only after its snoop is answered never
       ends the reset.
     - serious
     - In a flush, select takes a line action without a request credit. One
       that needs a request but holds no credit is dropped in decide and
       offered again. The RSP_I now leaves 6 cycles after the flush rises.
     - ``test=flush_credit``
   * - R50 give-back after RSP_I
     - A full-line WRITE sends RD_OWN with the last request credit, its beat
       has one enable clear, and the GNT arrives while the give-back EVICT
       waits for a credit. SNP_INV 10 to 40 cycles later is answered RSP_I,
       but once a credit comes the EVICT still leaves, then CMP, then
       RD_OWN_DATA. Random traffic met it from once to nearly 200 times a
       run. A STALE line whose stale GNT had arrived when a later snoop was
       answered did the same.
     - minor
     - A snoop answered RSP_I on a line in ISSUE or STALE sends a cancel
       command, and the entry drops its give-back as a conflict does. A GNT
       that arrives in or after the decision cycle is still given back.
     - ``test=give_back``, ``test=flush_give_back`` (a ready line given up
       by a flush and snooped while its EVICT waits for a credit); the host
       model fails an EVICT whose GNT reached the block before the snoop
       answer that gave the line up, in every run
   * - R51 completion valid into the dq reset
     - A completion waits in the ``cpl_`` port register with ``cpl_ready``
       low, then any reset pin falls, at any ``clk_dq`` phase.
       ``desc_ready`` fell 7 to 10 core cycles after the pin, ``cpl_valid``
       only at 11 to 14 when the reset cleared the register, so a completion
       could transfer in a ``clk_dq`` cycle whose domain reset was already
       asserted.
     - serious
     - The halt also clears the port register's valid, so ``cpl_valid``
       falls at the same ``clk_dq`` edge as ``desc_ready``. No flop is added.
     - ``test=cpl_reset`` (each pin at each of the four phases); the
       transport engine fails ``cpl_valid`` while a reset holds
       ``desc_ready`` low in every run
   * - R52 partial lines holding the host data credits
     - WRITE, PUSH and partial WRITE descriptors in equal shares, each on a
       new 4 KB page, R = 250 ns, beats 11 lines behind. Partial lines kept
       both merge queue entries (the ``lrx_dat`` credits) about 57 cycles
       while 33 ready lines on average waited ahead of them, so host data
       came up to 270 ns late, 96 descriptors waited and the data port idled.
       The worst 3,000-beat window read 31.52 B per core cycle over 30 seeds
       (31.39 at 5 ways), and the bench's mix streams 31.660 on one seed.
     - serious
     - While the merge queue has no room for another first beat, ready
       partial lines are picked first, and such a pick does not move the
       round-robin position. 17 flops and about 66 um2 of cells. Every seed
       of the stream reads 32.0, and every other bench figure is unchanged.
     - ``test=page_mix`` (figure ``bench_bytes_per_core_cycle_page_mix_250_worst``
       over 12 stream seeds, 31.788 on the RTL of runs 26 to 32), ``test=stride``
