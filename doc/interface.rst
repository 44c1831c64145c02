=====================================
Warp Memory Coalescer Interface
=====================================

1 Design at the ports
=====================

``wmc_top`` serves eight SMs and the two request ports of the cluster cache.
Each SM has a request port, on which it sends the addresses of a warp in four
beats, and a return port, on which the block delivers the loaded words one
thread group a cycle. Each cache port carries line requests with a sector mask
under credits, and returns one 32-byte sector a cycle. A four-phase register
port on its own clock reads and writes the block's registers. Everything here
is seen at the pins of ``wmc_top``, and ``i`` is 0 to 7 and ``p`` is 0 to 1
throughout.

Inputs are sampled and outputs change at the rising edge of their clock. Every
output comes from a flip-flop. Port budgets are the external input and output
delays against the mean clock arrival at the port registers.

2 Top ports
===========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the next table. They lie on the
west edge.

===============  ===  =====  ==============================================================
Port             Dir  Width  Description
===============  ===  =====  ==============================================================
``clk``          in   1      core clock, 943 ps
``rst_n``        in   1      core reset, active low, asynchronous, synchronized inside
``reg_clk``      in   1      register port clock, 5 ns, asynchronous to ``clk``
``reg_rst_n``    in   1      register port reset, active low, asynchronous, synchronized inside
``scan_en``      in   1      scan shift enable and clock-gate test enable
``test_mode``    in   1      bypasses the reset synchronizers, 0 in functional mode
``scan_in``      in   35     chain inputs, ``[4t+c]`` tile t chain c, 32 and 33 spine clk, 34 spine reg_clk
``scan_out``     out  35     chain outputs, same numbering, 0 until the chains are stitched
===============  ===  =====  ==============================================================

2.2 SM request ports
--------------------

Each SM request port is listed in the next table. Its budget is 380 ps in and
out, and it lies on the north edge for ``i`` = 0 to 3 and on the south edge for
4 to 7.

=====================  ===  =====  ===========================================================
Port                   Dir  Width  Description
=====================  ===  =====  ===========================================================
``sm<i>_req_valid``    in   1      a beat is offered
``sm<i>_req_ready``    out  1      the tile takes a beat at this edge if valid is high
``sm<i>_req_beat``     in   2      beat number, 0 to 3
``sm<i>_req_addr``     in   320    thread j byte address is ``addr[40j+39:40j]``
``sm<i>_req_mask``     in   8      bit j set when thread j of the beat is active
``sm<i>_req_write``    in   1      store warp when 1, taken from beat 0
``sm<i>_req_tag``      in   4      SM tag of the warp, taken from beat 0
=====================  ===  =====  ===========================================================

2.3 SM return ports
-------------------

Each SM return port is listed in the next table. It has the budget and edge of
its request port, and no ready.

=====================  ===  =====  ===========================================================
Port                   Dir  Width  Description
=====================  ===  =====  ===========================================================
``sm<i>_rsp_valid``    out  1      one thread group is delivered in this cycle
``sm<i>_rsp_data``     out  256    lane j word is ``data[32j+31:32j]``
``sm<i>_rsp_mask``     out  8      lanes delivered in this cycle
``sm<i>_rsp_group``    out  2      thread group, equal to the beat number of the threads
``sm<i>_rsp_tag``      out  4      SM tag of the warp
=====================  ===  =====  ===========================================================

2.4 Cache request ports
-----------------------

Each cache request port is listed in the next table. Its budget is 470 ps in
and out, and it lies on the east edge.

========================  ===  =====  ===========================================================
Port                      Dir  Width  Description
========================  ===  =====  ===========================================================
``cache<p>_req_valid``    out  1      one request in this cycle
``cache<p>_req_line``     out  33     line address, ``line[0]`` equal to p
``cache<p>_req_sectors``  out  4      bit s set for bytes 32s to 32s+31 of the line
``cache<p>_req_write``    out  1      store when 1
``cache<p>_req_tag``      out  11     request tag (section 6.2)
``cache<p>_req_credit``   in   1      one credit of port p returned in each cycle that it is high
========================  ===  =====  ===========================================================

2.5 Cache reply ports
---------------------

Each cache reply port is listed in the next table. It has the budget and edge of
the cache request ports, and no ready.

========================  ===  =====  ===========================================================
Port                      Dir  Width  Description
========================  ===  =====  ===========================================================
``cache<p>_rsp_valid``    in   1      one sector in this cycle
``cache<p>_rsp_tag``      in   11     tag of the request
``cache<p>_rsp_sector``   in   2      sector index within the line
``cache<p>_rsp_data``     in   256    word w of the sector is ``data[32w+31:32w]``
========================  ===  =====  ===========================================================

2.6 Register port
-----------------

The register port is listed in the next table. It is clocked by ``reg_clk``,
its budget is 2.5 ns in and out, and it lies on the west edge.

=============  ===  =====  ===========================================================
Port           Dir  Width  Description
=============  ===  =====  ===========================================================
``reg_req``    in   1      four-phase request
``reg_write``  in   1      write when 1, read when 0
``reg_addr``   in   6      word address
``reg_wdata``  in   32     write data
``reg_ack``    out  1      four-phase acknowledge
``reg_rdata``  out  32     read data, valid while ``reg_ack`` is high
=============  ===  =====  ===========================================================

3 Tile ports
============

The ports of ``wmc_tile`` are listed in the next table. The outer edge is the
north edge of a tile placed R0, and the spine edge faces the spine, with its
pins in the eastern 60 %. The tile has no parameter that the top overrides.

=======================  ===  =====  ======  =====  ================================================
Port                     Dir  Width  Budget  Edge   Description
=======================  ===  =====  ======  =====  ================================================
``clk``                  in   1              spine  core clock
``rst_n``                in   1              spine  synchronized core reset from the spine
``scan_en``              in   1              spine  scan shift enable
``scan_in``              in   4              spine  chain inputs
``scan_out``             out  4              spine  chain outputs, 0 until stitched
``enable``               in   1      665 ps  spine  0 holds ``sm_req_ready`` low
``sm_req_*``             in   336    390 ps  outer  as ``sm<i>_req_*``, ready is an output
``sm_rsp_*``             out  271    390 ps  outer  as ``sm<i>_rsp_*``
``issue<p>_valid``       out  1      665 ps  spine  one request in this cycle
``issue<p>_line``        out  33     665 ps  spine  line address
``issue<p>_sectors``     out  4      665 ps  spine  sector mask
``issue<p>_write``       out  1      665 ps  spine  store
``issue<p>_tag``         out  8      665 ps  spine  ``{slot[2:0], pass, merge index[3:0]}``
``issue<p>_credit``      in   1      665 ps  spine  one pulse for each spine buffer pop
``reply<p>_valid``       in   1      665 ps  spine  a sector for this tile
``reply<p>_tag``         in   8      665 ps  spine  ``{slot, pass, merge index}``
``reply<p>_sector``      in   2      665 ps  spine  sector index
``reply<p>_data``        in   256    665 ps  spine  sector data, one bus for all tiles
``event_warp``           out  1      665 ps  spine  pulse when beat 3 of a warp is taken in order
``event_dropped``        out  1      665 ps  spine  pulse when a taken beat is dropped
``event_unmatched``      out  1      665 ps  spine  pulse when a sector matching no thread is dropped
``busy``                 out  1      665 ps  spine  a warp slot in use or a beat in the pipeline
=======================  ===  =====  ======  =====  ================================================

Every tile output comes from a flip-flop, and every tile input reaches a
flip-flop through logic at most. The tile's issue port follows section 6 with an
8-bit tag and its own credits, which start at 4 after reset. While
``issue<p>_valid`` is low its other fields are not defined.

4 SM request protocol
=====================

4.1 Transfer
------------

A beat is transferred at a rising ``clk`` edge at which ``sm<i>_req_valid`` and
``sm<i>_req_ready`` are both high. The tile samples the other fields only at a
transfer, so the SM may change them, or lower valid, in a cycle without a
transfer. Ready comes from a flip-flop and does not depend on valid in the same
cycle. Ready is low while the tile is in reset or in the drain window, while the
tile's ENABLE bit is 0 and while the tile has no room. At a sort width of 4 it is
also low in the cycle after each transfer.

4.2 Beats and warps
-------------------

A warp is four beats numbered 0 to 3 in order, and thread j of beat b is thread
``8b + j`` of the warp. The write flag and SM tag of the warp are taken from beat
0, and their values on beats 1 to 3 are ignored. The beats may be spread over
any number of cycles.

After a core reset the tile is unsynchronized and drops every transferred beat
until one with beat number 0, which starts a warp. It then expects beats 1, 2
and 3, and then 0 again. A transferred beat with another number is dropped,
counted (ERROR bit 16 + i and DROPPED) and leaves the tile unsynchronized, so
the following beats are dropped until the next beat 0. An unexpected beat 0 is
dropped as well, so its warp is lost. A dropped beat still completes its
handshake.

A warp cut short by a dropped beat is closed with the beats taken before the
drop when the next warp's beat 0 is taken. Its lines are then requested and its
active threads delivered as for a whole warp, and it is not counted in WARPS.
Until then it holds its warp slot and the tile shows busy.

4.3 Addresses
-------------

An active thread's byte address gives its line (``addr[39:7]``), its sector
(``addr[6:5]``) and its word (``addr[4:2]``). The addresses of inactive threads
are ignored. A load thread receives the whole aligned 32-bit word that holds its
address, and ``addr[1:0]`` do not change it. Equal lines in one warp are
requested once in each pass, and equal words are read once and delivered to each
of their threads.

A warp has two passes when it needs more than 16 distinct lines. Pass 0 holds
the lines of the beats before the beat that needs the 17th line, and pass 1
holds the lines of that beat and the beats after it. At a sort width of 4 the
split falls between half-beats instead.

4.4 Store warps
---------------

A store warp (``write`` = 1 on beat 0) is requested like a load, one write
request for each distinct line of each pass with the sectors of its threads.
Nothing returns on the return port for it. The store data travels on another
path.

5 SM return protocol
====================

``sm<i>_rsp_valid`` is high for one cycle for each delivered thread group. In
that cycle ``sm<i>_rsp_mask`` names the delivered lanes, ``sm<i>_rsp_group`` the
group, lane j of ``sm<i>_rsp_data`` the word of thread ``8 group + j`` and
``sm<i>_rsp_tag`` the warp's SM tag. Lanes outside the mask are not defined.
While valid is low the mask is 0, and data, group and tag keep the values of
the last delivered group, so an idle port does not toggle. After power-up and
after a core reset they are not defined until the first delivery. The port has
no ready, and the SM must take every cycle.

Within the cache's contract every active thread of a load warp is delivered
exactly once. The tile delivers one sector at a time, in the order in which its
sectors arrive, port 0's first when both arrive in one cycle. A sector's groups
come in ascending order on consecutive cycles, and a group is skipped when none
of its threads waits for that sector. A sector therefore takes one to four
cycles. The deliveries of different warps of one SM can interleave. The block
does not check SM tags, so two warps in flight with one tag cannot be told apart
at the return port.

6 Cache request and reply protocol
==================================

6.1 Requests
------------

``cache<p>_req_valid`` is high for one cycle for each request, and the other
fields are valid in that cycle. While valid is low and ``rst_n`` is high, the
line, sector mask, write flag and tag of the port are 0. While ``rst_n`` is low
only the valid is defined. A port carries at most one request a cycle, and
only lines with ``line[0]`` equal to p. The sector mask is never 0. For a load
it names the sectors to return, and for a store the sectors written. There is no
ready, and a request is sent only against a credit.

6.2 Tag
-------

The request tag has the fields in the next table. It names exactly one line of
one pass of one warp. A load's tag is not used again until every sector of that
request has been delivered, and a store's tag can be used again once its
request has left the tile, so a newer request can reach the cache with that tag
before the store does.

=======  ============  ======================================
Bits     Field         Meaning
=======  ============  ======================================
[10:8]   tile          tile and SM number
[7:5]    warp slot     slot of the warp in the tile
[4]      pass          0 or 1
[3:0]    merge index   line number within the pass
=======  ============  ======================================

6.3 Credits
-----------

After a core reset the block holds ``CACHE_CREDITS`` (16) credits for each
port. Each request spends one, and each cycle with ``cache<p>_req_credit`` high
returns one. A request and a return in the same cycle leave the count unchanged.
A return that would take the count above 16 is ignored and sets ERROR bit 8 + p.
Returns during a core reset and the drain window are ignored. STATUS shows the
count of each port.

6.4 Replies
-----------

``cache<p>_rsp_valid`` is high for one cycle for each returned sector, with the
request's tag, the sector index and the data. Either reply port may carry any
sector, each carries at most one a cycle, and the sectors of all requests may
come back in any order.

7 The cache's contract
======================

The block relies on these rules, and the testbench's cache model must keep
them:

1. The cache has room for ``CACHE_CREDITS`` requests of each port that it has
   not yet credited.
2. For a load request it returns every sector in the mask exactly once, with the
   request's tag and the sector index, within ``DRAIN_CYCLES`` (1,024) cycles of
   the request. It returns no other sector, and nothing for a store.
3. It returns the credit of every request, stores included, exactly once on the
   request's port, within ``DRAIN_CYCLES`` cycles of the request.
4. It serves the requests of one port for one line in the order received.
5. The rules hold across a core reset of the block, which the cache does not see.

The cache owes sectors and credits only for the requests that it sampled on
``cache<p>_req_valid``. For the workload's full rate it must also return a
sector within 16 cycles and a credit within 13 cycles of its request
(Specification, sections 10.1 and 10.3). A slower cache lowers the rate but
breaks nothing. Within the contract no ERROR bit is set and UNMATCHED stays 0,
so a testbench treats either as a failure outside its deliberate fault cases.

8 Resets at the ports
=====================

8.1 Minimum lengths
-------------------

The resets are asynchronous and may be asserted and released in any order. Each
must be held low for at least the length in the next table. ``test_mode`` must be
0 in functional operation.

=============  ======================  ==========
Reset          Minimum low time        At
=============  ======================  ==========
``rst_n``      8 ``clk`` cycles        7.5 ns
``reg_rst_n``  5 ``reg_clk`` cycles    25 ns
=============  ======================  ==========

These lengths and the timing of section 9.1 hold with a clk period of at most
943 ps and a reg_clk period of at least 5 ns. ``reg_clk`` must run during both
resets and throughout functional operation.

8.2 Core reset
--------------

Edges below are ``clk`` edges counted from the change of ``rst_n``.

* From the fifth edge after ``rst_n`` falls no SM port takes a beat and no
  request leaves, and from the sixth ``sm<i>_rsp_valid`` is low, until the
  reset ends. Before those edges the block may still take beats, send requests
  and deliver returns. Every warp that is not complete by the fifth edge is
  lost, with its requests and returns.
* All core registers take their reset values (section 9.2).
* The drain window ends between ``DRAIN_CYCLES`` and ``DRAIN_CYCLES`` + 8 edges
  after ``rst_n`` rises. Until then every SM port is not ready, and cache replies
  and credit returns are ignored, neither delivered nor counted. After it, the
  SM ports are ready and replies and credits are taken. STATUS bit 0 is set
  during the window.
* The register port keeps working on its side. An access that the core had not
  made when the reset started is made when it ends, so a write made then
  survives the reset and a read returns values after it. An access that the core
  had made keeps its acknowledge and read data.

8.3 Register reset
------------------

``reg_ack`` falls within four ``reg_clk`` edges after ``reg_rst_n`` falls, and
``reg_req`` is ignored until the reset ends. The core is not affected. The core
may or may not have made an access whose request was high when the reset
started, and it does not make it twice. A request that is high after the reset
ends is a new access, and is served normally from the first ``reg_clk`` cycle.

8.4 Both resets
---------------

When both resets are applied, each has the effect given above. From any start
state, both resets at their minimum lengths bring the block to the state of
section 9.2, whatever their overlap and order.

9 Register port
===============

9.1 Protocol
------------

The register port uses a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises
   ``reg_req`` in the same cycle or later, and holds all four until ``reg_ack``
   is high.
2. The block makes the access in the core and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may raise ``reg_req`` again once it
   has seen ``reg_ack`` low.

Outside resets, ``reg_ack`` rises within 6 ``reg_clk`` cycles after ``reg_req``
rises and falls within 6 cycles after it falls. A write has taken effect in the
core, and at the SM ports, when ``reg_ack`` rises. A read returns the values of
the ``clk`` cycle in which the core makes the access, before any change in that
cycle. Accesses work during the drain window.

9.2 Register map
----------------

``reg_addr`` is a word address. The registers of release 2.1 are listed in the
next table. Release 2.2, the 1.12 GHz grade of release 2.1, has the same map. Reads of unmapped addresses return 0, and writes to them and to
read-only registers are ignored. Bits not listed read 0. Every register is in
the core domain and is reset by the core reset.

========  ==============  ======  ==========  ==================================================
Address   Name            Access  Reset       Contents
========  ==============  ======  ==========  ==================================================
0x00      ENABLE          RW      0x000000FF  [7:0] tile enable mask
0x01      STATUS          RO                  fields in the next table
0x02      ERROR           RW1C    0           fields in the table after it
0x03      REVISION        RO      0x00000201  [15:8] major release, [7:0] minor release
0x10+i    WARPS_i         RO, WC  0           warps taken by tile i (beat 3 taken in order)
0x18+p    REQUESTS_p      RO, WC  0           requests sent on cache port p
0x1A+p    REPLIES_p       RO, WC  0           sectors received on cache port p after the drain window
0x1C      UNMATCHED       RO, WC  0           sectors dropped as unmatched, all tiles
0x1D      DROPPED         RO, WC  0           beats dropped, all tiles
========  ==============  ======  ==========  ==================================================

The counters are 32 bits wide and wrap. An event is counted within 8 ``clk``
cycles, and UNMATCHED and DROPPED add every tile that reports one in a cycle.
A write of any value to a counter (WC) clears it. The written value is not
stored, and the counter counts on from 0. An event more than 8 ``clk`` cycles
before ``reg_req`` rises is cleared, an event after ``reg_ack`` rises is
counted, and an event in between may be either. REVISION is a constant.

Release 2.0 reads differently at two places. Its address 0x03 is unmapped and
reads 0, and its counters ignore writes. Software tells the releases apart by
REVISION, which is 0 on release 2.0. REVISION names the release of the RTL,
and release 2.2 is release 2.1's RTL built for a faster clock, so it reads
0x00000201 on both. A part's speed grade is known from the chip, not from the
block.
Clearing ENABLE bit i stops ``sm<i>_req_ready``. A warp that the tile has partly
taken stays open until the bit is set again, and the tile's requests and
returns go on.

The fields of STATUS are listed in the next table.

=======  ===================================================
Bits     Contents
=======  ===================================================
[0]      drain window in progress
[15:8]   tile i busy (a warp slot in use or a beat in its pipeline)
[20:16]  cache credits held for port 0, 0 to 16
[25:21]  cache credits held for port 1, 0 to 16
=======  ===================================================

The fields of ERROR are listed in the next table. A bit is cleared by writing 1
to it, and stays set when a new error arrives in the cycle of the clear.

=======  ===================================================
Bits     Contents
=======  ===================================================
[7:0]    tile i dropped an unmatched sector
[8]      port 0 credit return above ``CACHE_CREDITS``
[9]      port 1 credit return above ``CACHE_CREDITS``
[23:16]  tile i dropped a beat
=======  ===================================================

An error is shown within 8 clk cycles. A clear follows the counters' window: an
error more than 8 clk cycles before ``reg_req`` rises is cleared, and one after
``reg_ack`` rises stays set.

10 Where requests meet
======================

The next table gives the outcome wherever requests meet on one address or
resource, or states that the order is free.

==========================================  ==================================================================
Case                                        Outcome
==========================================  ==================================================================
one line from two SMs                       Each tile sends its own request, with its own tile field, on port
                                            ``line[0]``. They are not merged, and their order on the port is
                                            free (round-robin).
store, then load, one line, one SM          The store's request leaves before the load's on the same port,
                                            and the cache's order rule gives the load the stored data.
load, then store, one line, one SM          The load's request leaves before the store's on the same port.
one line in several beats of one warp       One request in each pass, with the OR of the sectors of its
                                            threads.
equal words in one load warp                One request. Every thread on the word receives it in its own
                                            group and lane.
equal words in one store warp               One write request for the line in each pass. The block carries
                                            no store data, so which thread's data the cache keeps is decided
                                            on the store data path.
two passes of one warp                      On each port pass 0's requests leave before pass 1's. Replies of
                                            both passes come in any order, and each thread takes its word
                                            from the reply with its own pass.
two replies for one tile in one cycle       Both are taken. Port 0's sector is delivered first.
replies in any order                        Allowed. Each tile delivers sectors in arrival order.
request and credit return in one cycle      The credit count is unchanged.
credit return above 16                      Ignored, and ERROR bit 8 + p is set.
reply with an unknown tag                   Outside the contract. At a tile with no load outstanding it is
                                            dropped, sets ERROR bit i and counts in UNMATCHED and REPLIES_p.
                                            At a tile with loads outstanding it also holds a reply buffer
                                            entry until its turn, so a sector that the tile expects can find
                                            the buffer full. That sector is dropped and counted the same way,
                                            and its warp never completes before a core reset.
reply or credit in a core reset or drain    Ignored, neither delivered nor counted, and no error.
register access in the drain window         Served normally.
RW1C clear and new error in one cycle       The bit stays set.
events of several tiles in one cycle        DROPPED and UNMATCHED add them all.
counter clear and an event of that counter  An event more than 8 ``clk`` cycles before ``reg_req`` rises is
                                            cleared, one after ``reg_ack`` rises is counted, and one in
                                            between is either cleared or counted.
counter clear with a carry pending          The carry is cleared with the counter, which reads 0 and counts
                                            on from there, whatever its low half held.
counter clear and events of other counters  Only the written counter is cleared. The others count every
                                            event.
counter clear and a read of the counter     The handshake orders them. A read made after the clear returns
                                            the events counted since the clear, under the window rule above.
write to REVISION                           Ignored. REVISION reads 0x00000201.
==========================================  ==================================================================
