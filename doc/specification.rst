=====================================
Warp Memory Coalescer Specification
=====================================

1 Design
========

The warp memory coalescer (``wmc_top``) turns the thread addresses of eight SMs
into line requests for the two request ports of the cluster cache, and sends
the sectors that come back to the threads that asked for them. It contains
eight identical hardened tiles (``wmc_tile``, instances ``u_tile_0`` to
``u_tile_7``), one for each SM, and the spine logic (``wmc_spine``), which is
placed flat at the top. All state is in flip-flops and there are no macros. The
block is built on ASAP7 for a core clock of 1.06 GHz (943 ps) at SS, 0.63 V,
100 C.

An SM sends a warp of 32 threads as four beats of eight addresses. The tile
sorts each beat by line, merges equal lines and words, folds the four beats
into a merge table of 16 lines and queues one request for each distinct line
with its sector mask. The request tag and byte offset of every thread are kept
in a thread table. When a sector returns, the scatter unit sends its words to
the waiting threads, one thread group a cycle, on the SM's return port. The
spine buffers each tile's requests, arbitrates them onto the cache ports under
credits, fans the replies out to the tiles and holds the register block.

A line is 128 bytes (line address ``addr[39:7]``, 33 bits), a sector is 32
bytes and a word is 32 bits. A thread group is the eight threads of one beat,
and the group number is the beat number. The ports and their protocols are
given in the Interface document.

The two sign-off levels are listed in the next table.

============  ======================================================  =============  =========
Level         Contents                                                Cell estimate  Instances
============  ======================================================  =============  =========
``wmc_tile``  sort, merge, issue queue, thread table, reply buffer,   24,000         8
              scatter
``wmc_top``   ``wmc_spine`` placed flat, eight ``wmc_tile`` blocks    15,000 own     1
============  ======================================================  =============  =========

2 Parameters
============

The parameters are set in the package ``wmc_pkg``. The top never overrides a
parameter of ``wmc_tile``. They are listed in the next table.

=================  =====  =================================================================
Parameter          Value  Meaning
=================  =====  =================================================================
``SORT_WIDTH``     8      lanes of the sort network (4 is accepted but not used)
``THREADS``        8      threads in a beat
``BEATS``          4      beats in a warp
``LINE_BITS``      33     line address bits (``addr[39:7]``)
``MERGE_LINES``    16     merge-table entries in a pass
``QUEUE_DEPTH``    16     issue-queue entries
``WARP_SLOTS``     8      warps in flight in a tile
``REPLY_ENTRIES``  8      reply-buffer entries of one 256-bit sector
``SPINE_DEPTH``    4      spine request buffer for each tile and port, and the tile's credits
``CACHE_CREDITS``  16     initial cache credits of each port
``DRAIN_CYCLES``   1024   cycles after a core reset in which replies and credits are ignored
``TILES``          8      tiles
``PORTS``          2      cache ports
=================  =====  =================================================================

``SORT_WIDTH`` is 8. At width 4 the first synthesis gives 33,579 cells a tile
against 50,152 at width 8, but a tile then takes one warp every eight cycles,
which cannot load both cache ports with one-line warps, and the first-line
latency reaches the limit of 16 cycles with no margin (section 3.2).

3 Request pipeline
==================

3.1 Stages
----------

A tile takes one step a cycle through its request pipeline. At ``SORT_WIDTH``
8 a step is a beat, so a warp takes four cycles at the port. The stages are
listed in the next table.

=========  ========================  ====================================================================
Stage      Unit                      Work
=========  ========================  ====================================================================
S0         input register            beat taken at the port, beat number checked, warp fields kept
S1 to S3   ``wmc_sort``              Batcher odd-even merge sort of the lanes, two layers a stage
S4         ``wmc_beat_merge``        distinct lines compacted in ascending order, sector masks, line index of each thread
buffer     ``wmc_beat_buffer``       first-in first-out queue of merged beats
compare    ``wmc_merge_compare``     head beat compared with the registered merge table
S5         ``wmc_merge_table``       single-cycle loop that hits or allocates each line
S6         ``wmc_issue_queue``       queue entries and thread records written, warp closed, entries eligible
S7         tile issue register       oldest eligible entry of each port selected and reserved, ``issue<p>_*``
=========  ========================  ====================================================================

The sort key is ``{inactive, line, word}`` with the word taken from
``addr[6:2]``. The payload is the thread's lane and its byte offset
``addr[6:0]``. S4 marks the first thread of each line, ORs ``1 << offset[6:5]``
of the line's active threads into its sector mask, and gives each active
thread the index of its line among the distinct lines of the beat. An inactive
thread gets no line.

S1 to S4 never stall. The ready output ``sm_req_ready`` comes from a flip-flop
and is computed one cycle ahead from the free places of the beat buffer less
the beats in S0 to S4, so a beat that has been taken always finds a place. The
beat buffer is deep enough for this rule never to drop a beat. S5 is the only
stage that stalls, and its stall never reaches the sort network.

At ``SORT_WIDTH`` 4 the beat in S0 is split into two half-beats (threads 0 to
3, then 4 to 7) on consecutive cycles, and ready is low in the cycle after each
transfer, so a warp takes at least eight cycles at the port. Every stage after
S0 then handles half-beats. The sort has three layers in two stages (S1 and S2),
and S3 is removed.

3.2 Latency
-----------

The next table gives the first-line latency at ``SORT_WIDTH`` 8 without
contention. Edges are counted from the edge at which beat 0 is transferred,
and the beats follow on consecutive edges.

====  =====================================================================
Edge  Event
====  =====================================================================
0     beat 0 transferred into S0
1-3   sort (S1 to S3)
4     beat merge registered (S4), beat buffer passed when empty
5     beat 0 and its hits in the S5 input register
6     beat 0 done in S5, warp slot and first line allocated
9     beat 3 done in S5
10    S6 writes, warp closed, its entries eligible
11    first entry selected and reserved, tile issue register
12    spine input register
13    spine buffer passed, arbiter grant, cache port register
====  =====================================================================

The latency is therefore 13 cycles against a limit of 16, which leaves three
cycles for stages that timing closure may add. In general it is the number of
sort stages plus the number of steps in a warp plus 6. At ``SORT_WIDTH`` 4,
with the sort in two stages and S3 removed, this gives 16 cycles. The bench's
``first_line_latency`` figure confirms the count.

4 Merge table and passes
========================

4.1 Compare stage
-----------------

The merge table holds up to 16 line addresses of the open pass, each with the
issue-queue entry that it fills. The compare stage compares every distinct
line of the beat at the head of the beat buffer with all 16 entries of the
registered table, and loads the beat and its hit vector into the S5 input
register. While S5 holds a beat, the compare is made again and the hit vector
reloaded every cycle, so a hit is never more than one cycle old.

S5 corrects the hit vector in two ways:

* Lines that S5 allocated in the previous cycle are not yet in the registered
  table. A bypass compare of the beat's lines against those lines (at most
  eight) supplies their hits.
* A hit is used only if it names an entry of the pass that is open. In the
  cycle after the table is cleared, at a warp close or a pass-0 close, neither
  the registered nor the bypass hits are used, and every line of the step
  misses.

The compare was moved behind the beat buffer because a hit computed before the
buffer goes stale while the beat waits there, and can then name an entry of a
warp that has already closed. The bypass covers only the previous cycle's
allocations, which is enough only because the compare is repeated. In the RTL
the compare stage registers the table hits and a line-equality matrix against
the step in S5, from which S5 resolves the previous cycle's allocations.
Nothing is allocated while S5 stalls, so a reloaded hit equals a fresh
compare.

4.2 Loop
--------

S5 takes one step a cycle in a single-cycle loop. Every distinct line of the
step is treated in ascending line order. A hit ORs the line's sector mask into
the issue-queue entry that the merge entry names. A miss takes the next merge
index (the fill count plus its rank among the step's misses) and the next free
issue-queue entry. Free entries are taken in the order in which they were
released, and entries written in one cycle are aged in ascending line order.
The merge indices of a warp therefore follow the first appearance of each line,
in beat order and, within a beat, in ascending line order. At width 4 the order
is ascending within each half-beat, half 0 first.

S6 writes the issue-queue entries and the step's thread records (section 6)
one cycle later. At beat 0 of a warp S5 also takes a free warp slot, clears the
active bits of the slot's four thread-table entries, and stores the warp's SM
tag with the slot.

After beat 3 the warp is closed. Its open entries become eligible for issue and
the table is cleared. A warp cut short by a dropped beat (Interface,
section 4.2) stays open until the beat 0 of the next warp reaches S5. S5 then
closes it in one cycle with the beats taken so far, its remaining beats
counting as beats with no active thread, and takes the new beat in the next
cycle.

4.3 Passes
----------

The overflow test is kept out of the loop. S5 compares the registered fill
count with the step's registered line count, and if the two could exceed 16, or
the step could need more issue-queue entries than are free, it takes one extra
cycle for the exact test. If the step really needs a 17th line, pass 0 is
closed with its 16 entries, which become eligible, the table is cleared and the
step is replayed as pass 1, with the pass bit set and merge indices from 0.
Lines that the replayed step shares with pass 0 are requested again in pass 1.

A warp has at most two passes. Pass 0 can only overflow on a step of beat 2 or
3, because beats 0 and 1 have at most 16 lines, so pass 1 holds at most the 16
threads of beats 2 and 3.

4.4 Stalls
----------

S5 holds its step for any of these causes:

* beat 0 finds no free warp slot,
* the step's misses need more free issue-queue entries than there are,
* the extra cycle of the exact test, and the replay after a pass-0 close,
* the one cycle in which a warp cut short by a dropped beat is closed.

5 Issue queue, credits and reservation
======================================

The issue queue has 16 entries. An entry holds the line, the sector mask, the
write flag, the warp slot, the request tag and an eligible bit. It is written
at allocation, and its sector mask grows with every hit until its pass closes.
The cache port of an entry is ``line[0]``.

Each cycle each port may issue its oldest eligible entry, and never a younger
one in its place. The entry issues when the tile's credit count for the port is
above zero and, for a load, when the reply buffer can reserve one entry for
every sector of the request. A store reserves nothing. Because one line always
uses one port and each port keeps the order of allocation, the requests for one
line leave the tile in the order of the warps.

Reply entries are reserved by age across both ports. Let O be the oldest
eligible load of the tile on either port. If O cannot reserve its sectors in a
cycle, no load issues in that cycle, though a store at the head of either port
still may. If both ports issue loads in one cycle, their sectors must fit
together. Without this rule a four-sector load could wait for ever while
one-sector loads on the other port took every entry as it freed. The rule
covers reply-buffer space only. While O waits for a spine credit, younger loads
on the other port may reserve, and the wait of O is then bounded by the
round-robin of the spine's arbiter.

An issued entry goes into the tile issue register (S7), which drives
``issue<p>_*``, and is freed one cycle later. The tile keeps a credit counter
for each port. It starts at ``SPINE_DEPTH`` (4) after reset, is decremented by
each issue and is incremented by each registered ``issue<p>_credit`` pulse.

6 Thread table and warp slots
=============================

The thread table has 32 entries, four for each warp slot. Entry ``{slot,
beat}`` holds one record for each thread of the beat, with the fields in the
next table, 104 bits in all.

===========  ====  ===============================================
Field        Bits  Meaning
===========  ====  ===============================================
active       1     the thread waits for a word
request tag  5     ``{pass, merge index}`` of its line
offset       7     byte offset in the line, ``addr[6:0]``
===========  ====  ===============================================

A load writes its active threads as active. A store writes every thread
inactive, because nothing returns for it. An inactive thread's record is
written inactive. At width 4 an entry is written in two halves.

A warp slot is taken by beat 0 of a warp in S5. It is freed when its warp has
closed, no active bit is left in its four entries and no issue-queue entry of
the warp is left. A load's slot is therefore freed when its last thread has been
delivered, a store's when its last line has issued, and a warp with no active
thread at its close. A slot is never freed before its warp has closed, so a
slot whose first beats are empty cannot be reused while its last beats are on
their way.

Clearing the active bits at allocation keeps the records of the slot's previous
warp, or of the state before a core reset, from matching a reply, so the active
bits need no reset. This matters when pass 0 closes early and its sectors return
while the SM has not yet sent beat 3. Recording store threads inactive closes
the same case on its own, and both are kept.

7 Reply path and scatter
========================

The spine registers each reply once, and the tile writes it from its
``reply<p>_*`` pins into the reply buffer (``wmc_reply_buffer``), which has 8
entries of a 256-bit sector, slot, request tag and sector index. Up to two
sectors are written a cycle, port 0's first. Entries were reserved at issue, so
a sector within the cache's contract always finds a free entry.

The scatter unit (``wmc_scatter``) takes the oldest buffered sector and reads
the four entries of its slot. For each group ``g`` from 0 to 3 it finds the
threads that are active, whose request tag equals the sector's and whose
``offset[6:5]`` equals its sector index. Each group with at least one such
thread takes one cycle on the return port. In that cycle lane ``j`` carries
word ``offset[4:2]`` of the sector for thread ``j``, the mask names the
matching lanes, the group field is ``g`` and the tag is the slot's SM tag. A
group with no match takes no cycle, so a sector takes one to four cycles. The
delivered threads' active bits are cleared. The scatter has two stages, so a
group reaches the return port one cycle after it is matched. When the sector is
done its entry is freed, and one reservation is freed a cycle later.

A sector that matches no waiting thread is dropped. Its entry is freed, no
reservation is freed, and ``event_unmatched`` pulses. A sector that finds every
entry of the buffer taken is dropped and reported in the same way. Within the
cache's contract neither happens.

8 Spine
=======

8.1 Request buffers
-------------------

The spine registers each tile's ``issue<p>_*`` signals in an input register
beside the tile and keeps a first-in first-out buffer of ``SPINE_DEPTH`` (4)
entries for each tile and port. An entry holds the line, sectors, write flag
and the 8-bit tile tag. A request that finds its buffer empty and is granted in
the same cycle passes straight through, and counts as a push and a pop. Every
pop sends a registered one-cycle pulse on the tile's ``issue<p>_credit``, so
the tile never has more requests in the spine than the buffer holds and no
ready crosses the tile boundary.

8.2 Arbiters and cache credits
------------------------------

Each cache port has a round-robin arbiter over the heads of the eight tiles'
buffers for that port. It grants only while the port's cache credit counter is
above zero. The grant loads the cache port register with the request and the
11-bit tag ``{tile, tile tag}``.

The cache credit counter of a port starts at ``CACHE_CREDITS`` (16) after
reset. It is decremented by each request and incremented by each cycle in
which the registered ``cache<p>_req_credit`` is high. A return that would take
the counter above ``CACHE_CREDITS`` is not counted and sets the port's credit
overflow bit in the ERROR register.

8.3 Reply fan-out
-----------------

The cache replies are registered at the east end of the spine. The spine
decodes the tile from ``tag[10:8]`` and drives each reply on a bus of its own
port, which runs west along the spine with a drop to every tile. The bus
carries the tile tag ``tag[7:0]``, the sector index and the data to every tile,
and only the addressed tile sees its ``reply<p>_valid`` high.

8.4 Drain
---------

For ``DRAIN_CYCLES`` cycles after the synchronized core reset ends, the spine
ignores cache replies and credit returns, and holds the enable of every tile
low, so that no SM port is ready. Replies and credits offered in the 1,024
cycles after the synchronized reset ends are dropped, and the tile enables rise
in the cycle after. Requests that are still in the spine buffers or the cache
port register when the reset takes effect are dropped and never reach the
cache, which owes sectors and credits only for the requests that it sampled.
STATUS bit 0 is set during the window.

8.5 Register block
------------------

The register block sits at the west end of the spine. Its reg_clk side
captures ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` every
cycle. The captured request is synchronized into clk by a ``wmc_sync2``, and
the other fields, which the master holds until reg_ack rises, are read without
a synchronizer in the cycle of the access.

The core side makes an access when the synchronized request is high, its own
acknowledge (``ack_core``) is low and the core is not in reset. The access takes
one cycle, the read data is held in a core register, and ``ack_core`` rises.
``ack_core`` falls when the synchronized request falls. ``ack_core`` is
synchronized into reg_clk, and on its rise ``reg_rdata`` is loaded from the
holding register and ``reg_ack`` rises. ``reg_ack`` falls when the synchronized
``ack_core`` falls.

A core reset does not clear ``ack_core`` or the held read data while the
synchronized request is high. The request synchronizer in the core domain has
no reset. The access is made on a level rather than on the rise of the request,
so a request that arrives during a core reset is served when the reset ends.
The register map is given in Interface, section 9.

8.6 Events
----------

Each tile reports its events on one-cycle pulses, and the spine counts them.
``event_warp`` counts into WARPS of the tile, ``event_dropped`` sets the tile's
dropped-beat bit in ERROR and counts into DROPPED, and ``event_unmatched`` sets
its unmatched bit and counts into UNMATCHED. DROPPED and UNMATCHED add the
number of tiles that pulse in a cycle. ``busy`` is shown in STATUS.

In release 2.1 a write to a counter clears it. The access decodes one clear
for each counter in the cycle in which the core makes the write, and the clear
loads 0 into both halves and the registered carry at the next edge. An event
that reaches the counter in that cycle is dropped with the old count, and so is
a carry pending from the low half, so the counter reads 0 in the cycle after
the clear whatever its low half held, and counts from there. For UNMATCHED and
DROPPED the event that reaches the counter is the sum registered one cycle
after the tiles' pulses. Because events reach the counters up to 8 cycles after
they happen and the write crosses the register port's synchronizer, the
interface states the clear as a window at the ports (Interface, section 9.2).
REVISION (0x03) is a constant of the read path, 0x0201 in release 2.1.

9 Clocks, resets and modes
==========================

9.1 Clocks and modes
--------------------

The clocks and their periods in each mode are given in the next table. The
two clocks are asynchronous to each other, and the only crossings are the
register handshake and the reset synchronizers.

===========  ===========  ============  =================================
Clock        ``func``     ``shift``     Domain
===========  ===========  ============  =================================
``clk``      0.943 ns     10 ns         tiles and spine
``reg_clk``  5.0 ns       10 ns         register port side of the spine
===========  ===========  ============  =================================

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and
``test_mode`` are held at 1 and both clocks run at 100 MHz. In ``func`` both are
held at 0.

9.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for clk and ``reg_rst_n``
for reg_clk. Each is synchronized by two flip-flops (``wmc_reset_sync``) and is
applied synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset. ``test_mode`` bypasses both synchronizers. The synchronized core reset
drives the spine and the ``rst_n`` pin of every tile. Inside a tile only the
ready flip-flop is reset from the pin directly. Every other tile flip-flop is
reset from a registered copy, one cycle later, so the port is not ready in the
cycle in which the reset takes effect. Control state, valid bits and counters
are reset, and wide data registers are not.

The next table gives the effect of each reset. The outcome seen at the ports
is stated in Interface, section 8.

=====================  ===========================================================  ==========================================================
Reset                  Core domain (tiles, spine, registers)                        Register port side
=====================  ===========================================================  ==========================================================
``rst_n`` alone        pipelines, warp slots, queues and buffers emptied, tile      untouched. An access not yet made by the core is made
                       credits 4, cache credits 16, ENABLE 0xFF, ERROR and          after the reset, and an access already made keeps its
                       counters 0. The drain window follows.                        acknowledge and read data.
``reg_rst_n`` alone    untouched. ``ack_core`` falls when the core sees the         captured request and ``reg_ack`` cleared. An access that
                       request fall.                                                the core made is not repeated.
both                   as for ``rst_n`` alone                                       as for ``reg_rst_n`` alone
=====================  ===========================================================  ==========================================================

9.3 Minimum reset lengths
-------------------------

The core logic needs the synchronized reset low at two consecutive edges. At
the first, the spine and every tile's ready flip-flop are cleared and the
tile's registered copy goes low. At the second, the rest of every tile is
cleared while the spine is still in reset, so the spine takes nothing from a
tile output that still shows the state before the reset (a request in the issue
register, a credit or an event). The synchronizer can lose one cycle of an
asynchronous pulse, so three cycles at the pin are enough for the logic as
written. The minimum is set at 8 clk cycles. The margin of five
cycles allows up to five register stages to be added to the tiles' reset path,
which the layout may need to reach all eight tiles, and the spine must then
stay in reset for two edges more than the added stages.

The reg_clk side needs its synchronized reset low at four edges, R1 to R4,
5 ns apart. R1 clears the captured request and ``reg_ack``. The request's wire
to the core's synchronizer and ``ack_core``'s wire back to the acknowledge
synchronizer are each bounded to one clk period (943 ps) by the functional
constraints. Counting both legs at that bound and four clk cycles in the core,
``ack_core`` is low at the acknowledge synchronizer's first stage within about
5.7 ns of R1 (943 + 4 x 943 + 943 ps, with clock to output and setup), inside
the two reg_clk periods (10 ns) before R3. R3 captures it and R4 passes it to
the synchronizer's second stage, so ``reg_ack`` is low from the first edge after
the reset. A request taken after the reset can therefore not meet the
acknowledge of the access before it. With one cycle lost to the asynchronous
start, this gives 5 reg_clk cycles (25 ns), the minimum of Interface, section
8.1.

10 Derived sizes and margins
============================

10.1 Warp slots and cache latency
---------------------------------

At one warp every four cycles, eight warp slots cover a round trip of 32 cycles
from a warp's slot allocation in S5 to the allocation of the same slot by the
warp eight behind it. The next table derives the cache latency that this allows
for a one-line warp whose sector serves all four groups.

===========================================================  ======
Step                                                         Cycles
===========================================================  ======
slot allocated in S5 to cache port register                  7
cache latency (request on the port to reply on the port)     C
spine reply register, buffer write                           2
first scatter stage                                          1
four groups on the return port                               4
slot free flag, allocation of the slot again                 2
total, equal to 8 slots x 4 cycles                           32
===========================================================  ======

The cache latency allowed at full rate is therefore C = 16 cycles.

10.2 Reply buffer and rates
---------------------------

A reply entry is reserved from the selection of its request until its
reservation is released. That takes three cycles to the cache port (the tile
issue register, the spine input register and the cache port register), C cycles
in the cache, one in the spine's reply register, one to write the buffer, the
return cycles of the sectors ahead of it and its own, and one for the registered
release. A one-sector load at C = 12 holds its entry for 3 + 12 + 1 + 1 + 1 + 1
= 19 cycles, so eight entries sustain 8 / 19 = 0.42 sectors a cycle. The two
cache ports return two sectors a cycle for eight tiles, a quarter sector a cycle
for each tile, so the buffer is not the limit when all tiles run. A lone tile's
four-sector load holds its four entries for 3 + 12 + 1 + 1 + 3 + 1 = 21 cycles,
and eight entries hold two such loads, so the tile takes one every 21 / 2 = 10.5
cycles. Keeping a lone tile's four-sector warps at the port rate would need about
20 entries, 3,200 more flip-flops a tile. The rates are stated in the next table
and measured by the bench.

=======================================================  ====================  ===========================
Traffic                                                  Limit                 Warp interval
=======================================================  ====================  ===========================
one-sector warps, all tiles (workload, broadcasts)       SM port               4 cycles
lone tile, 32 consecutive words of one line, C = 12      reply buffer, 8 / 21  10.5 cycles, at most 11 
transpose read, one line, each sector serving 4 groups   return port           16 cycles
=======================================================  ====================  ===========================

A transpose read has thread ``t`` read word ``8 (t mod 4) + t / 4`` of one
line. Its four sectors each serve all four groups, so the warp takes 16 return
cycles. A scatter that gathered by group would need every lane to select from
every buffered word, and is not built.

10.3 Credit depths
------------------

A tile credit returns four cycles after it is spent: the issue register, the
spine input register, the pop with its credit register, and the tile's counter,
which takes the returned credit into its next value. With ``SPINE_DEPTH`` = 4 a
tile alone can therefore send one request every cycle on a port.

A cache credit spent at the grant is usable again d + 3 cycles later, where d is
the cycles from the request to the credit's return on ``cache<p>_req_credit``.
With ``CACHE_CREDITS`` = 16 a port keeps one request a cycle while the cache
returns each credit within 13 cycles of its request.

10.4 Drain window
-----------------

The drain window must outlast every reply and credit of a request made before a
core reset. The cache's contract bounds both at ``DRAIN_CYCLES`` after the
request (Interface, section 7). No request is made during the reset, and the
window starts only when the synchronized reset ends, so every earlier request
is more than ``DRAIN_CYCLES`` old when the window closes. Stores are included,
because a late store credit would otherwise be counted against a cache buffer
that is already in use again. At 1.06 GHz the window is
0.97 us, paid only after a core reset.

10.5 Timing budget
------------------

The next table shows what remains of the 943 ps cycle for logic at SS.

=========================================  ========
Item                                       ps
=========================================  ========
period                                     943
setup uncertainty                          -28
5 % OCV on data and clock                  about -45
clock to output and setup                  about -70
left for logic and wire                    about 800
=========================================  ========

This is about 20 gate levels at SS in LVT. The merge-table loop (rank,
allocate, write select, about 14 levels after the compare was taken out of it)
is the longest single-cycle loop. LVT is the base flavour, SLVT is limited to
32 % of cells, and RVT may serve paths with slack.

10.6 Port budgets
-----------------

The top's budgets are 380 ps on the SM ports, 470 ps on the cache ports and
2.5 ns on the register port, in and out, against the mean clock arrival at the
port registers. For hold every port of the top counts from that mean with a
minimum delay of 0 ps. In the shift mode the top gives its SM, cache and scan ports
3 ns of the 10 ns period.

The tile's budgets count from the mean clock arrival at the tile's own
registers, and are taken from the times that the top delivers at the tile
pins. These times come from flat timing of the top with its eight tiles,
which reports, at every tile pin, the latest arrival at SS and the earliest at
FF against that tile's mean, and for an output the time that the top takes
after the pin. A setup budget is never earlier than the latest delivered time,
and a hold budget never later than the earliest, so that a budget the top
misses shows as a negative margin in that report. The tile's slow timing view
is written with each port's slack taken out of its arcs, so the top is
repaired against the budgets and not against the tile's slack behind them.

The SM inputs run straight from the top's port buffers into the tiles. Their
budget holds the top's 380 ps, the port buffer, the short wire to the tile pin
and the difference between the two means. The reply bus crosses most of the
die width with no logic, from the east-end registers to tiles 0 and 4, and
its valid bits leave their registers ahead of the bus. The issue outputs end
in spine registers beside the tile whose clock comes later than the tile's
mean at FF, so the tile holds them for 50 ps. The budgets of the functional
mode are listed in the next table, with the latest delivered time at SS and
the earliest at FF over five builds of the release 2.0 top (four of run r24
and the release build of run r28), and the least margin of any build (ps).

=======================  ===========  ======  ======  ==========  ======  ======
Tile pins                Latest, SS   Setup   Margin  Earliest,   Hold    Margin
                                      budget          FF          budget
=======================  ===========  ======  ======  ==========  ======  ======
SM inputs                453.4        490     36.6    -14.2       -25     10.8
sm_req_valid             446.8        485     38.2    -11.9       -25     13.1
replies (data, tag)      645.0        700     55.0    14.0        10      4.0
reply valid bits         441.2        495     53.8    34.1        10      24.1
credits and enable       529.0        620     91.0    27.7        10      17.7
reset                    613.6        720     106.4   93.0        10      83.0
scan inputs              651.7        720     68.3    7.1         -5      12.1
SM outputs               445.8        500     54.2    -0.4        -10     9.6
issue outputs            573.0        665     92.0    -39.1       -50     10.9
events and busy          555.0        665     110.0   -9.8        -20     10.2
scan outputs             647.1        720     72.9    49.8        0       49.8
=======================  ===========  ======  ======  ==========  ======  ======

The setup margins keep at least 35 ps against every build. The hold margins
keep 10 ps against the four builds from which the budgets were taken, but
not against the release build: there the replies keep 4.0 ps and the SM
outputs 9.6 ps, because its tiles' clocks come later against the spine's
mean at FF than in the others (run r28, section 5). Those two stand open as
misses of the margin, not of the budget, which every pin meets. The top
repairs hold at a tile pin against the tile's own need behind it, which its
fast view gives, and not against the budget, and its hold check credits the
clock path that the spine's reply registers share with the tiles (10.3 ps
at FF at tile 3's earliest reply pin), which the budget, counted from the
tile's mean, does not. Trials of repair to the margins are recorded in run
r30. Flat timing
also reports every tile pin against its hold budget at SS in the functional
mode, where the tiles come later against the spine (least margin 8.3 ps, SM
inputs, in the release build). Over the five builds the latest times of a
class moved by up to 77 ps (the reset, 40 ps on the replies) and the
earliest by up to 19 ps (the replies), outside the reset. The hold margins
cover the tile clock pins' own placement between the corners (below) and the
hold margin of the top's repair. In the shift mode every tile
port takes 3.4 ns for setup, since the top delivers up to 3.27 ns, and hold
keeps the functional budgets.

From SS to FF the tiles' own clock trees shrink to 0.60 of their latency
and the spine's to 0.68, about 16 ps more of the tile's own 211 ps, so a tree
balanced at SS leaves the tiles' registers early at FF. The tree's skew bound of 20 ps brings every tile pin
in ahead of the spine's registers (with 30 ps on the release 2.0 die four
tiles came 12 to 16 ps late at SS). After the tree is built, each tile clock pin takes a
delay cell where the timer finds that it brings the larger of the tile's two
offsets from the spine's mean closer to zero. The tiles then mostly come
early at FF; in the release build four come up to 1.1 ps late. The window of the tiles' mean arrival against the spine's mean
is listed in the next table for the release build, flat on extraction
(run r28), where each of the eight tile clock pins took a delay cell.

=====================  ==============  ==============
Corner                 Earliest tile   Latest tile
=====================  ==============  ==============
SS                     +2.9 ps         +13.2 ps
FF                     -9.3 ps         +1.1 ps
=====================  ==============  ==============

Flat, the tiles' registers pulled the mean clock arrival of the block up to
10 ps ahead of the spine's at FF in release 1.1, and 2.3 ps in the release
2.0 build. The top's own timing counts its mean over the spine alone, so the
cache and scan inputs, whose hold budgets count from the mean, are repaired
with 12 ps of hold beyond the budget. The difference measured flat on these
inputs is at most 9.10 ps in build D of release 2.0 (run r25) and 1.63 ps in
the release build (run r28).

11 Floorplan
============

The die is a rectangle of about 3:2 with the spine running east to west through
its middle. Tiles 0 to 3 form the north row from west to east and are placed R0
with their SM pins on their north edge. Tiles 4 to 7 form the south row and are
placed MX, so one tile abstract serves all eight and tile ``t`` lies in column
``t mod 4``. The channels between tiles are at most 10 um.

The outline is fixed at RTL freeze and set from synthesis. The first estimate
is given in the next table.

==============================================  ====================
Item                                            Estimate
==============================================  ====================
tile cells (9,000 flip-flops, 17,000 others)    26,000
tile cell area                                  4,800 um2
tile area at 52 % utilization                   9,300 um2
tile outline                                    89 x 104 um
die width, 4 tiles and 3 channels               387 um
die height at 3:2                               258 um
spine height, 258 - 2 x 104                     50 um
==============================================  ====================

The first synthesis of the tile gave 50,152 cells, 12,313 of them flip-flops,
and 6,846 um2 of cell area at SS before layout, about twice the estimate. The
tile outline, and with it the die, grows to match, keeping the 52 %
utilization, the 10 um channels, the 50 um spine and the ratio of about 3:2.
The first full placement gave a tile of 124.7 x 145.8 um and a die of
532.4 x 345.8 um (ratio 1.54) with 9.78 um channels. Once routed, that tile
sat at 56.0 % utilization, since the clock tree and hold repair add about 8 %
to the placed area, and the top had no rows for the SM ports' buffers. The
outline below is sized so that the routed tile lands at 52 %, and adds a strip
of port-buffer rows outside each row of tiles. It is fixed at RTL freeze
(section 11.1).

==============================================  ====================
Item                                            Frozen outline
==============================================  ====================
tile outline                                    129.276 x 150.930 um
tile area                                       19,512 um2
tile core (rows)                                18,911 um2
tile utilization, routed                        52.6 %
channels between tiles                          9.83 um
spine height                                    50.22 um
port-buffer strip, each row of tiles            3.24 um (12 rows)
edge space, core to die edge                    2.052 um east and west, 2.16 um north and south
die outline                                     550.638 x 362.880 um (ratio 1.52)
die area                                        199,816 um2 (0.200 mm2)
==============================================  ====================

11.1 RTL freeze
---------------

RTL freeze is declared with the first full pass of both levels through
routing, GDS and a whole sign-off run. That pass called for one RTL change.
The sign-off RTL check of the tile found 340 registers whose next states
differed from the RTL, all through ``u_sort.valid_q[3]``, which had no
partner because the unpacked array was read with its entries reversed. The
stage valid flags of ``wmc_sort`` are now a packed vector, and the
synthesized netlist is unchanged. The other misses of the pass (the SM ports'
buffers, the tile's routed utilization and the flat hold of the SM inputs)
were met by the outline above and by the tile's SM-input hold budget
(section 10.6, since revised). From freeze on, the outline in the table above is fixed, and
an RTL change needs a reason from a report, a review finding or a failing
test, named with the change.

11.2 Release 2.0 outline
------------------------

Release 1.1 repairs hold at its causes and took 676 um2 of hold buffers out
of each tile, so its routed tile sits at 49.0 % of the frozen outline. Release
2.0 is a derivative of the same RTL on the outline that 52 % gives once hold
is repaired so. It is sized from the growth of release 1.1 (run r21): the
8,619.2 um2 of synthesized cells, scan flops counted, grew by 7.5 % to
9,266 um2 once routed, taps included, and by 1.7 % from placement to routing.
At 52 % and the height-to-width ratio of 1.17 that gives a core of 2,286
sites by 535 rows. The outline was tried through placement, global and
detailed routing and the tile's IR analysis at the power-virus window before
it was fixed (run r23), and is held exactly by the floorplan check. The
release 1.1 and release 2.0 outlines are compared in the next table.

==============================================  ====================  ====================
Item                                            Release 1.1           Release 2.0
==============================================  ====================  ====================
tile outline                                    129.276 x 150.930 um  125.604 x 146.610 um
tile area                                       19,512 um2            18,415 um2
tile core (rows)                                18,911 um2            17,831 um2
sites by rows                                   2,354 by 551          2,286 by 535
tile utilization, placed                        48.2 %                51.1 % (r23)
tile utilization, routed                        49.0 %                51.6 % (r28)
channels between tiles                          9.83 um               9.76 to 9.90 um
spine height                                    50.22 um              50.22 um
port-buffer strip, each row of tiles            3.24 um               3.24 um
die outline                                     550.638 x 362.880 um  535.950 x 354.240 um
die area                                        199,816 um2           189,855 um2
die ratio                                       1.52                  1.51
==============================================  ====================  ====================

The spine, the strips, the edge space, the keep-out and its rule, the bump
array, the grids, the clocks, modes and resets and the top's port budgets are
those of release 1.1. The sensor site, found by the same rule, is centred
at (27.975, 177.120) um, 7.34 um further west and 4.32 um further south than
in release 1.1. Every SM port of the top moves west against release 1.1,
by 0 to 3.70 um for ``sm0`` and ``sm4`` (column 0), 3.60 to 7.30 um for
``sm1`` and ``sm5``, 7.34 to 11.04 um for ``sm2`` and ``sm6``, and 11.09 to
14.78 um for ``sm3`` and ``sm7`` (column 3), and keeps its edge. The pin map for chip integration is in
the Integration Notes.

On the tile's shorter edges the pins keep to their layers' tracks. The 608 SM
pins on M5 stand at least 4 tracks apart along the north edge, and the 646
spine pins alternate M3 and M5 in the eastern 60 % of the south edge, at
least 6 tracks apart on M3 and 4 on M5.

The spine is laid out along its data flow. The register block, the event
counters and the core reset synchronizer are fenced beside the keep-out at the
west end, and the arbiters, cache credit counters and cache port registers in
a fence 24 um wide at the east end. The reply input registers are left to the
placer, which puts them within 80 um of the cache pins, because a fence there
crowded the reply nets at its edge. The request buffers also stand where the
placer puts them, in the middle of the spine, since fencing the western
tiles' buffers under their tiles overflowed global routing. The two reply buses
run west along the spine with a drop to each tile.

A keep-out of 20 x 20 um for cells and M1 to M7 is reserved for the cluster's
thermal sensor and process monitor. It lies at the west end of the spine under
the western part of tile column 0, and is centred on a bump site, whose bump
feeds the sensor. The bump array is centred on the die, and the sensor site is
the westernmost site on the bump row through the spine whose keep-out stays
inside the core. Every tile's spine-edge pins are placed in the eastern 60 % of
that edge, so no tile bus passes the keep-out. Only the register port, clock,
reset and test nets pass it, and the clock root and register block gather
beside it.

The pin edges are given in the next table.

================================  ==================================================
Pins                              Edge
================================  ==================================================
``sm0`` to ``sm3``                north, straight above the tile's SM pins
``sm4`` to ``sm7``                south, straight below the tile's SM pins
``cache0``, ``cache1``            east
``reg_*``, clocks, resets, test   west
tile SM pins                      outer edge of the tile
tile spine pins                   spine edge, eastern 60 %
================================  ==================================================

Signals are routed on M1 to M6 in a tile and M1 to M7 at the top. M8 and M9
carry only power.

12 Power
========

Bumps lie on a 40 um array in a checkerboard of VDD and VSS and feed M9. The
grid is built from the layers in the next table.

========  ===========================================================
Layers    Use
========  ===========================================================
M9, M8    top straps under the bump rows
M7        top straps landing on the tiles' M6 straps and the spine's grid
M5, M6    tile and spine straps, and the tile's supply pins on M6
M1, M2    cell rails
========  ===========================================================

The strap pitch in a tile is chosen against the sort network's need for M5 and
M6 tracks. Each core bump is modelled by source points on the M9 strap under
its pad.

The bump above the keep-out feeds the sensor and not the core. The core's M8 and
M9 straps are cut out of the keep-out square, which holds the sensor bump's
landing and its via stack, so no core metal meets the sensor's supply. The
abstract of ``wmc_top`` shows the opening, and IR drop is analysed with the
straps cut. The missing bump and the cut straps lie where the clock root and
register block gather, so that region is checked first.

Static IR drop is limited to 3 % per rail at 1.25 times the power-virus load,
analysed flat across tiles and spine. The drop is linear in the load, so this is
2.4 % at the workload's own power, shared between the levels as the next table
shows, because their drops add.

=====================  ==============  ================  ===========================
Analysis               Limit at 1.0x   Limit at 1.25x    Checked by
=====================  ==============  ================  ===========================
tile                   0.8 %           1.0 %             tile sign-off
top                    1.6 %           2.0 %             top sign-off
flat, tiles and spine  2.4 %           3.0 %             project script at 1.25x
=====================  ==============  ================  ===========================

The flat drop is analysed on one grid of the whole block. The routed top and
the routed tile are merged into one flat layout, each tile instance's cells,
M1 and M2 rails, M5 and M6 straps and vias placed by that instance's origin
and orientation, beside the top's own cells and its M1 to M9 grid, whose M7
vias land on the tiles' M6 straps. Each tile instance draws the power of its
own scope of the block's power-virus activity (1300 to 1860 ns, TT), the
top's cells the top sign-off's figures, all scaled by 1.25. The bump feed
points are the sources. The worst node of each rail is held to 3 % of
0.7 V (21.0 mV). The figure composed from the two levels' analyses, the top's
drop at each tile's feed node added to the tile's own map, is kept beside it
as a cross-check (runs r22 and r28).

12.1 Hot spots and fixes
------------------------

The hot spots that the sign-off IR analysis found at the power-virus window
on the grids before their fixes, and the grid changes that cleared them, are
listed in the next table for release 2.0 (run r26). Each drop before and
after is taken on the same placement. Release 1.0's larger tile showed the
same spots (runs r12, r13 and r15).

=====  ======================================  ===================================  ==========  ==========
Level  Place                                   Fix                                  Before      After
=====  ======================================  ===================================  ==========  ==========
tile   south edge, spine side, reply buffer    M5 and M6 straps at 5.4 um, M5       1.63 % VDD  0.29 % VDD
       flops and spine-edge port buffers       0.216 um wide
tile   south edge, VSS                         as above                             0.89 % VSS  0.19 % VSS
tile   sort network, north half                as above, and 10 sites of padding    0.80 % VSS  0.22 % VSS
                                               at clock buffers and clock gates
top    east end of the spine, cache-port       M8 and M9 strap pairs midway         0.98 % VSS  0.72 % VSS
       registers and hold buffers              between bump rows and columns
top    feed nodes of tiles 2 and 6             as above                             0.92 % VDD  0.74 % VDD
=====  ======================================  ===================================  ==========  ==========

The top's after figures come from the release build (run r28), whose
placement differs from that of the before figures (build D of run r24); its
worst VDD node lies 37 um north of the east-end spot, among the cache reply
inputs' hold buffers, at 0.82 %. The tile's limit is 0.8 % and the top's
1.6 %. On release 2.0 the tile's
straps gave back 15.8 ps of setup slack at SS on the same placement, against
2.9 ps on release 1.0's tile, because they take M5 and M6 tracks from a
denser tile, and setup stays positive (+1.7 ps). The top's pairs gave back
none.

13 Test
=======

Every flip-flop is a scan flip-flop (SDFH, whose QN output inverts the chain).
Clock gates are ``wmc_clock_gate`` wrappers around the kit's ICG, with the test
enable on ``scan_en``. Chains do not mix clocks and no chain ends on the first
stage of a synchronizer. The chains are numbered as in the next table.

==================  ===================  =====================================
``scan_in`` index   Chain                Estimated length
==================  ===================  =====================================
``4 t + c``         tile ``t``, chain c  about 3,100 (12,313 flip-flops / 4)
32, 33              spine, clk           about 2,100 each
34                  spine, reg_clk       about 80
==================  ===================  =====================================

``scan_out`` uses the same numbering. It is tied to 0 in the RTL and driven once
the chains are stitched. ``test_mode`` bypasses the reset synchronizers, so both
resets reach their flip-flops directly during test.

14 Verification
===============

14.1 Bench runs
---------------

The self-checking testbench drives ``wmc_top`` from the Interface document
alone and predicts every request and return by the rules of sections 4 to 7.
It has the runs in the next table, each selected by ``+test=NAME``, twelve
runs in all.

==================  =======================================================================
Run                 Content and checks
==================  =======================================================================
``workload``        The power virus. All tiles take warps back to back, every thread active,
                    each warp on random words of one sector. ``line[0]`` is chosen so that each
                    port gets one request a cycle (tile t starts in cycle t mod 4, tiles t and
                    t + 4 use opposite values, alternating each warp). The cache returns a sector
                    a cycle on both ports within 16 cycles and each credit within 13. Prints the
                    figures of section 14.2.
``random``          Run twice, with ``+seed=1`` and ``+seed=2``. Random loads and stores, masks,
                    1 to 40 lines, equal words, broadcasts, pauses between beats, random cache
                    latency, reply order and credit delay within the contract, and register reads.
``overflow``        Warps of 16, 17, 24 and 32 lines, a 17th line in beat 2 and in beat 3, a
                    replayed beat that repeats pass-0 lines, stores of more than 16 lines, and
                    pass-0 sectors returning while the SM holds back beat 3.
``credits``         Many-line store warps from one tile while the port's cache credits are
                    exhausted and other tiles are granted. Credits held back, then returned in
                    bursts, and one above ``CACHE_CREDITS``. No request is lost or repeated, and a
                    waiting tile is granted within eight grants.
``reset_core``      ``rst_n`` alone at 8 cycles, in each beat of a warp, with requests outstanding,
                    and in each cycle of a register transfer. No SM transfer while the tile is in
                    reset. An access in the first cycle after the reset.
``reset_reg``       ``reg_rst_n`` alone at 5 cycles, in each cycle of a register transfer, with SM
                    traffic running. An access in the first reg_clk cycle after the reset.
``reset_both``      Both resets at their minimum lengths from a random start state, with
                    different overlaps, followed by traffic and register accesses.
``rates``           A lone tile's four-sector warps at a cache latency of 12 (at most 11 cycles a
                    warp) and transpose reads (16 return cycles a warp).
``hazards``         Beats hitting lines allocated one and several cycles earlier while S5 stalls,
                    the table cleared while a beat waits, a four-sector load against a stream of
                    one-sector loads on the other port, store then load and load then store on one
                    line, one line from two SMs, two replies for one tile in a cycle, the oldest
                    load in every issue-queue entry and in an entry pair across the ports with one
                    reply entry free, beats spread over idle cycles and held by ready, and the
                    counterexamples of the protocol models.
``registers``       Reset values, every register read and written, RW1C, read-only and unmapped
                    addresses, counters, back-to-back accesses and accesses during the drain window.
``drain``           Core reset with loads and stores outstanding. Their sectors and credits come
                    back inside the window, one at its last cycle. Replies with unknown tags after
                    the window are dropped and counted.
==================  =======================================================================

14.2 Figures
------------

The workload run prints the figures in the next table, and the sign-off limits
hold goals on the first three. The rates run prints ``lone_tile_interval``,
``transpose_return_cycles`` and ``transpose_interval`` in the same form and
checks them against section 10.2.

=====================================  ===================================================  ============
Figure line                            Meaning                                              Goal
=====================================  ===================================================  ============
``FIGURE sort_width N``                sort width the RTL is built with
``FIGURE warp_interval X``             cycles per accepted warp per tile, steady state      X x N <= 32
``FIGURE first_line_latency N``        edges from beat 0's transfer at an idle tile to       <= 16
                                       its first line on the cache request port
``FIGURE port_occupancy P``            percent of steady-state cycles with a request on     100
                                       each cache port
=====================================  ===================================================  ============

14.3 Reference model
--------------------

A Python model of the tile's function (``model/wmc_model.py``) gives the line
requests of a warp in allocation order with their sector masks and request
tags, the passes, the thread records, the return-port cycles of each returned
sector and the first-line latency. Its own tests run with ``python3 -m pytest
-q model``.

14.4 Protocol models
--------------------

Two Murphi models check the protocol at the smallest sizes at which requests
collide, and ``make model`` runs them outside CI. The message model
(``wmc_messages.m``) covers the requests, credits and replies between the tiles,
the spine and the cache, with a core reset and its drain window at any time. The
pipeline model (``wmc_tile_pipeline.m``) follows one tile cycle by cycle from
the beat buffer to the scatter unit, with its tables and only the stalls and
bypasses of sections 4 to 7. Their properties are listed in the models' own
document. The results on the design are given in the next table.

===========  ==================================================================  =========  ======  =====================
Model        Size                                                                States     Time    Result
===========  ==================================================================  =========  ======  =====================
messages A   2 tiles, 1 port, 2 lines, 1 load tag a tile, depth 2, 2 credits     71,314     4 s     no error, live
messages B   2 tiles, 2 ports, 2 lines, 1 load tag a tile, depth 1, 1 credit     284,864    13 s    no error, live
pipeline P1  2 beats of 2 threads, 2 lines, 2 sectors, 2 entries of each         5,763,402  157 s   no error, no deadlock
             table, 2 slots, loads and stores
pipeline P2  as P1 with 3 lines, 1 sector and 1 slot, for the second pass        126,191    3 s     no error, no deadlock
===========  ==================================================================  =========  ======  =====================

Each fix can be switched off in the models, and each then gives the
counterexample in the next table, which the named bench run repeats.

================================  ==================================================================  ============
Fix switched off                  Counterexample                                                      Bench run
================================  ==================================================================  ============
credit issue (R2)                 a third request finds the 2-entry spine buffer full and is lost     ``credits``
drain window (R4)                 an old credit arrives with the counter already at the maximum       ``drain``
sectors inside the window (R4)    an old sector reaches a tag that a new load has reused              ``drain``
credits inside the window (S5)    an old store credit after the window exceeds the maximum            ``drain``
repeated compare (S1)             a hit loaded once is used after the table was cleared               ``hazards``
cleared-table qualifier (S1)      the next warp's beat 0 hits an entry of the warp just closed        ``hazards``
allocation bypass (R1)            two requests for one line in one pass                               ``hazards``
free after close (S2)             a slot whose first beats are empty is reused while a thread waits   ``hazards``
slot clear, store records (S2)    a pass-0 sector matches a stale store record in a reused slot       ``overflow``
oldest load first (S3)            the oldest load is passed three times while it waits for space      ``hazards``
reservation sum (S3)              loads on both ports reserve more entries than the buffer has        ``hazards``
================================  ==================================================================  ============

The decisions that the models needed are stated in sections 4 to 8. Under the
cache's contract no reply finds its tag idle and no credit return exceeds
``CACHE_CREDITS``, so the ERROR bits and UNMATCHED are set only by a cache
fault, and the bench treats them as failures outside its fault cases.

The message model leaves out data, sort and merge, allows one load tag a tile in
flight, ends the drain window when the cache has returned everything older
instead of counting ``DRAIN_CYCLES``, resets the spine and tiles together, and
has no register block. The pipeline model leaves out S0 to S4, beat sequencing
and reset, and the spine credits. Its cache returns each port's sectors in issue
order, its warps have two beats and pause only between warps, and its overflow
test is exact. The overflow case is run with one warp slot, and the pipeline
model has no liveness check, because a lost thread holds its slot and shows as
a deadlock.

15 Release 2.1 by ECO
=====================

Release 2.1 changes the register map (section 8.6 and Interface, section 9.2)
and is made as a late change on a closed block: by an ECO on release 2.0's
routed databases. The outline, pins, tiles, clock tree, power grid and every
placed cell of release 2.0 stay where they are, and only the cells and wires
that the change needs are added. There are no spare cells, so the ECO adds
cells on the base layers. The tile is release 2.0's, byte for byte.

15.1 Sources
------------

The RTL, bench, unit benches, reference model, constraints and scripts of
release 2.0 stay in the tree as they are, so that ``make RELEASE=2.0`` rebuilds
release 2.0's databases. The change lives in ``eco/``. Its RTL, bench, unit
bench and model patches are applied by make to a copy of the sources
(``make eco-sources``), and the ECO's sign-off configuration
(``signoff/wmc_top_eco.toml``) takes the patched copy, includes the locked
limits of the top, and adds the frozen table and its own goals.

15.2 Netlist patch
------------------

The patched RTL is synthesized as in release 2.0, as the reference of
equivalence. Synthesis names gates anew, so cones taken from it would swap
each counter's whole adder. The patch is therefore written as insertions into
release 2.0's final netlist, and the old cones stay. ``eco/netlist_patch.py``
writes it from that netlist as a readable file of new nets, new cells and pin
connections (``eco/wmc_top.netlist_patch``), and make writes it again before
the layout and fails if it differs. The cells are listed in the next table.

=====================  =====  ====================================================
Function               Cells  Cells and connections
=====================  =====  ====================================================
request taps           8      an inverter on each held address flop, the
                              synchronized request and ``ack_core``
address complements    6      a second inverter from each address tap
write decode           1      OR5: no write into 0x10 to 0x1F
clears                 14     OR5 a counter, active low
clear buffers          28     BUFx4 for each counter's two halves
clear gates            462    AND2 (LVT) at the D pin of each counter flop
REVISION read leg      5      AND5, AND4 and AND2 for an access at 0x03, OR2 at
                              the D pins of read data bits 0 and 9
total                  524
=====================  =====  ====================================================

The address flops each take one new load, an inverter placed beside the flop,
because the legs of the decode hung on the flops' own outputs slowed the read
data path at SS by up to 47 ps. The access term of the read leg uses the core
reset from the gate that joins the reset synchronizer and its scan bypass.
Equivalence proves release 2.0's netlist with the patch equal to the patched
RTL, and release 2.0's netlist alone not equal to it.

15.3 Layout
-----------

``eco/apply.tcl`` runs on release 2.0's routed top in the router, with every
start cell locked:

1. The patch is applied, and every net that gains or loses a pin is marked:
   the 524 new nets and 474 nets of release 2.0.
2. The new cells join the group of the register block's fence, which is
   exclusive, so that the legalizer keeps them inside it. Each starts at the
   mean of its pins' places, a tap beside its flop, and is legalized alone, two
   sites clear of the next new cell. Fill gives way only where a new cell
   stands (477 fill and decap cells), and the rest of the fence's fill is put
   back under its own names. A new cell whose pins the held M2 wiring shuts in
   is blocked at its site and legalized again (eleven passes).
3. The marked nets lose their wires. Every other routed net keeps its wire
   aside and shows the router the same metal as special wiring, which the
   router does not move. The clock nets are held one routing pitch wider on
   each side, which keeps the new wires a track away from them. The marked
   nets are routed by global and detailed routing, and the held wires are put
   back as they were.
4. Fill goes into the gaps, and the layout is checked (placement, grid,
   antennas, the router's DRC on the whole layout), written and extracted.

The router ends with no violation, and the 34,258 held nets come out with the
wiring of release 2.0. Timing repair after the ECO would resize or buffer only
new cells and marked nets, under the same hold. It was not needed, so the
script only stops the ECO on a setup or hold miss at either corner.

15.4 Judging the ECO
--------------------

The start is release 2.0's routed databases as make builds them from the tree
at eight threads. Two clean builds of release 2.0 gave the same final DEFs
byte for byte (MD5 ``022284a6`` for the tile, ``36561ab2`` for the top), and
the ECO stops on any other start. The ECO's sign-off configuration freezes
ports, pins, pin order, outline, clock tree and placement against that start,
holds the final netlist to the patched RTL's synthesized netlist and to the
patched RTL, and runs the patched bench. Its goals allow the patch's 524 cells
and 998 nets and nothing more: no start cell removed, resized or moved. The
tile is signed by its own configuration, and the ECO's run finds the tile's
whole run on the same GDS. The figures of the ECO against release 2.0 are
recorded with the release.

16 Release 2.2, the 1.12 GHz grade
==================================

Release 2.2 is a faster speed grade of release 2.1: the same RTL (the tile's
in ``rtl/``, the top's as release 2.1's patched copy), bench, register map and
function, built again from synthesis and closed at 892 ps at SS, 0.63 V,
100 C with 5 % OCV, 28 ps of setup and 8 ps of hold uncertainty. That is
51 ps (5.4 %) less than release 2.1's cycle. It is pin-compatible with
release 2.1: the outline and floorplan of release 2.0, the spine, strips,
channels and keep-out, the top's grid and bump array, and the top's ports,
pins and pin order stay, and the top's port budgets, the register clock and
scan shift keep their times. No RTL changes, so REVISION reads 0x0201.

16.1 Sources
------------

``make RELEASE=2.2`` selects the grade, ``g112``. Its levels build in folders
of their own (``build/wmc_tile_g112``, ``build/wmc_top_g112``) from their own
constraints (``constraints/*_g112.*.sdc``), design files
(``designs/*_g112.json``, ``period_ns`` and ``target_ns`` 0.892), settings
(``flow/*/settings_g112.tcl``, read after a level's own settings) and sign-off
configurations (``signoff/wmc_tile_g112.toml`` and ``wmc_top_g112.toml``, each
including the locked limits file of its name). The files that releases 2.0 and
2.1 build from change only by settings whose defaults keep their behaviour,
and every make that builds them holds their final DEFs to the sums of their
releases: ``022284a6`` (tile), ``36561ab2`` (top) and ``d31679cf`` (2.1's
top). The grade's make builds release 2.0 and release 2.1's ECO first, in a
make of their own, since its configurations freeze the tile's ports and outline
against release 2.0's tile, and the top's ports, pins, pin order and outline
against release 2.1's top. The top takes its spine pins exactly from release
2.1's routed DEF, because the pin placer follows the netlist, and the SM pins
follow the tile pins as in release 2.0.

16.2 Port budgets
-----------------

The tile's budgets keep release 2.1's where the top delivers well inside them,
and move where the shorter cycle needs it. The top's own paths at the tile
outputs take no more time than in release 2.1, so the issue, event and busy
outputs and the scan ports give the tile the cycle's 51 ps. The reply window
is settled at the tile pins. The reply data keeps its 700 ps setup budget, and
its hold budget rises from 10 to 35 ps, so that the tile holds its reply
inputs with no delay of its own. The top delivers that hold with delay on the
drops to the tiles nearest the spine's reply registers. Its repair sees the
need in the tile's fast view, which asks at each reply pin for the budget and
24 ps, because the top's hold check credits the clock path that the spine's
reply registers share with the tiles (section 10.6). The spine registers that
take the issue outputs, events and busy are repaired against those outputs'
budgets and 12 ps in the same way. The SM outputs hold inside the tile, where
they keep about 60 ps of hold slack at FF, against a budget of -25 ps, so the
strips take no hold buffer on their account, and so do the SM inputs. The budgets of the functional
mode are listed in the next table with the latest time that the top delivers
at SS and the earliest at FF over three builds of the grade's top (builds 6,
9 and 11 of run r32, all with the same reply window), and the least margin
of any build against these budgets (ps).

=======================  ===========  ======  ======  ==========  ======  ======
Tile pins                Latest, SS   Setup   Margin  Earliest,   Hold    Margin
                                      budget          FF          budget
=======================  ===========  ======  ======  ==========  ======  ======
SM inputs                449.7        490     40.3    -16.0       -30     14.0
sm_req_valid             441.8        485     43.2    -15.3       -30     14.7
replies (data, tag)      631.4        700     68.6    49.1        35      14.1
reply valid bits         387.8        495     107.2   54.2        10      44.2
credits and enable       494.8        620     125.2   41.0        10      31.0
reset                    560.9        720     159.1   89.6        10      79.6
scan inputs              643.4        680     36.6    9.5         -5      14.5
SM outputs               447.9        500     52.1    2.6         -25     27.6
issue outputs            508.2        610     101.8   -30.3       -50     19.7
events and busy          512.4        610     97.6    7.2         -20     27.2
scan outputs             635.7        690     54.3    55.1        0       55.1
=======================  ===========  ======  ======  ==========  ======  ======

Build 3 had a reply view margin of 20 ps and kept 10.3 ps of reply hold
margin, with 16.0 ps in build 2. A margin of 28 ps (build 5) brought the far
tiles' reply setup margin down to 1.6 ps. The SM inputs hold from -30 ps
(-25 ps in release 2.1), because the tiles' mean clocks at FF moved by up to
14 ps between builds with the same clock tree stage, and left 9.0 ps against
-25 ps in build 9. Asking the top for that hold instead (build 10) put hold
buffers into the port strips and cost the SM inputs 13 ps of setup margin.
The scan inputs take 680 ps, because the reply buffer's first scan flops
hold against clocks 25 ps after the tile's mean at FF: at 690 ps one of them
kept 22.9 ps of setup and no hold repair could be placed (build 11). The tile clock pins' delay cells are
chosen as in release 2.0, but none may leave a tile's mean after the spine's
at FF, since each ps there is taken off the reply hold margin. The tiles then
come 10 to 15 ps ahead of the spine at FF, which moves the flat mean earlier
at FF and later at SS, so the cache inputs are repaired with 24 ps of hold
(12 ps in release 2.1) and 30 ps of setup beyond their budgets.

16.3 Closure
------------

The tile is synthesized at 892 ps, with LVT, RVT and SLVT cells chosen by
slack, and repaired at each stage as in release 2.0. Its critical paths are
the sort network's first layer and the SM inputs behind their pins, which the
synthesis at the grade's period and the flavours close. In the release
layouts (run r33), 11.4 % of the tile's cells and 15.9 % of the top's are
SLVT, 11.6 % of the block (3.7 % in release 2.1), and the SM inputs keep
38.5 ps of setup margin or more against their unchanged budgets. The tile keeps release 2.0's
grid of M5 and M6 straps at 5.4 um. On build 6's tile placement the first
grid of release 2.0 (10.8 um, ``FLOW_VARIANT=ir_before``) gave +3.6 ps of
setup at SS at sign-off against +9.5 ps with the 5.4 um straps (run r32), so
the straps give back no setup at this period, and a pitch relaxed over the
sort network has nothing to win. The first grid drops 1.84 % on VDD at the
south band's port buffers (0.8 % allowed), the 5.4 um grid 0.33 %. The top's design repair on global routes lifts the functional mode's hold
of ``test_mode`` at 0, because the scan bypass of the core reset
synchronizer gates it: held, the bypass net carries no transition in the
router's timer, and its long branch to the reset's AO32 gates was left at up
to 368 ps of slew at SS, which the sign-off judges against 320 ps. The
register read path from the held address to ``read_data_core`` is timed at one core period with no
exception. After the repair on extracted routes, a tile endpoint still under
the hold margin at FF takes a delay cell ahead of its pin where its setup
slack is over 40 ps, and the changed nets are routed again
(``flow/wmc_tile/hold_eco.tcl``); the release tile needed none.

The release layouts close at SS with setup +4.5 ps at the tile and +27.0 ps
at the top, and at FF with hold +4.1 and +4.0 ps. Flat, every tile pin lies
inside its budget, with at least 38.5 ps of setup margin (an SM input) and
13.5 ps of hold margin (a reply input), so the budgets keep the margins of
section 10.6 on the release build (run r33).
