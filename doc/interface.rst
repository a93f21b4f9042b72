.. ============================================================================
.. interface.rst: ports, registers, formats and results of isiro-vse
.. ============================================================================

=====================================
isiro-vse interface specification
=====================================

1 Overview
==========

isiro-vse scores SQ8 vectors for a greedy beam search over a neighbor graph
held in DRAM. The host loads one query over the query stream, the engine walks
the graph through its AXI4 read master, and the best 16 entries of its beam
come back on the result stream. Configuration and the scale table are written
over an 8-bit register ring that runs on its own clock. A 288-bit bus of the
host interface passes through the block in two register stages.

All multi-byte fields are little endian. Bit ranges are inclusive. Signed
values are two's complement.

2 Ports
=======

2.1 Clocks and resets
---------------------

The block has two clocks, which are asynchronous to each other.

========== ====== ====================================================================
Port       Dir    Description
========== ====== ====================================================================
clk        in     core clock, 1.067 GHz (937.5 ps)
rst_n      in     core reset, active low, asynchronous input
ring_clk   in     ring clock, 250 MHz
ring_rst_n in     ring reset, active low, asynchronous input
========== ====== ====================================================================

Each reset passes a two-flop synchronizer in its own domain and then acts as a
synchronous reset. The synchronized reset is therefore asserted from the second
rising edge of its clock after the reset input falls, and the flops that it
resets take their reset values at the third (section 7.1). The logic leaves
reset on the second rising edge after the input rises. The clock must run while
the reset is asserted. The reset must be held low for at least four cycles of
its clock.

2.2 AXI4 read master
--------------------

The read master has an AR and an R channel only. Every request is a 128-byte
read of four 32-byte beats (INCR, size 32 bytes, arlen 3), aligned to 128
bytes. The AXI4 signals that are not ports take these values: ARSIZE 5,
ARBURST INCR, ARLOCK, ARCACHE, ARPROT, ARQOS and ARREGION 0.

============= ====== ===== ===============================================================
Port          Dir    Width Description
============= ====== ===== ===============================================================
axi_arid      out    6     request ID (section 6.3)
axi_araddr    out    40    byte address, bits 6:0 always 0
axi_arlen     out    8     always 3
axi_arvalid   out    1     request valid
axi_arready   in     1     request accepted
axi_rid       in     6     ID of the returned beat
axi_rdata     in     256   beat data, byte 0 of the beat in bits 7:0
axi_rresp     in     2     response, bit 1 set marks an error (SLVERR or DECERR)
axi_rlast     in     1     last beat of the burst
axi_rvalid    in     1     beat valid
axi_rready    out    1     beat accepted, high whenever the core is out of reset
============= ====== ===== ===============================================================

2.3 Query and result streams
----------------------------

Both streams use valid/ready handshakes. A beat transfers on a rising edge of
clk at which valid and ready are both high. Once valid is asserted, the data and
last flag must stay unchanged until the beat transfers.

============= ====== ===== ===============================================================
Port          Dir    Width Description
============= ====== ===== ===============================================================
query_data    in     64    four query values (section 4.1)
query_valid   in     1     query beat valid
query_ready   out    1     query beat accepted
query_last    in     1     last beat of a query frame
result_data   out    64    one result entry (section 4.5)
result_valid  out    1     result beat valid
result_ready  in     1     result beat accepted
result_last   out    1     sixteenth beat of a result stream
============= ====== ===== ===============================================================

2.4 Register ring
-----------------

The ring ports run on ring_clk. There is no back-pressure.

============== ====== ===== ===============================================================
Port           Dir    Width Description
============== ====== ===== ===============================================================
ring_in_data   in     8     packet byte from the previous node
ring_in_valid  in     1     ring_in_data holds a packet byte
ring_out_data  out    8     packet byte to the next node
ring_out_valid out    1     ring_out_data holds a packet byte
============== ====== ===== ===============================================================

2.5 Pass-through bus and scan
-----------------------------

The pass-through bus and the scan ports are listed below.

============== ====== ===== ===============================================================
Port           Dir    Width Description
============== ====== ===== ===============================================================
pass_in        in     288   bus from the engine to the west
pass_out       out    288   pass_in delayed by exactly two clk cycles
scan_en        in     1     scan shift enable, 0 in functional mode
scan_in        in     17    scan chain inputs, chain 16 on ring_clk
scan_out       out    17    scan chain outputs
============== ====== ===== ===============================================================

The pass-through registers have no reset and no clock gate, so pass_out follows
pass_in two cycles later through any reset of the engine. Until scan is
inserted, scan_out is driven low.

3 Memory layout
===============

3.1 Base registers
------------------

GRAPH_BASE and VECTOR_BASE hold address bits 39:8. The base address of each
region is the register value shifted left by 8 bits, so both regions start on a
256-byte boundary and can lie anywhere in the 40-bit address space.

3.2 Neighbor lists
------------------

The neighbor list of node n is 128 bytes at GRAPH_BASE x 256 + 128n (modulo
2^40). It holds 32 words of 32 bits. Word k lies at byte offset 4k, so beat b of
the burst carries words 8b to 8b+7, and word 8b+j is in axi_rdata bits 32j+31
to 32j.

============ ======== ===========================================================
Word bits    Field    Description
============ ======== ===========================================================
31           valid    1 marks a neighbor, 0 an empty word that is skipped
30:24        reserved ignored
23:0         id       neighbor node ID
============ ======== ===========================================================

3.3 Vectors
-----------

The vector of node n is 128 bytes at VECTOR_BASE x 256 + 128n (modulo 2^40).
Byte d is the unsigned 8-bit code c[d] of dimension d. Beat b carries dimensions
32b to 32b+31, and dimension 32b+j is in axi_rdata bits 8j+7 to 8j.

4 Number formats and arithmetic
===============================

4.1 Query frame
---------------

A query is 128 signed 16-bit values q[0] to q[127] in 32 beats. Beat k carries
dimensions 4k to 4k+3, and q[4k+j] is in query_data bits 16j+15 to 16j. The
frame ends at the beat that has query_last set.

4.2 Scale and offset table
--------------------------

Row d of the table (0 to 127) holds the scale of dimension d in bits 15:0 as an
unsigned value s[d], and its offset in bits 31:16 as a signed value o[d]. The
table is written over the ring (section 5) and keeps its contents through a
core reset. Its contents are undefined after power-up until written.

4.3 Rounding and saturation
---------------------------

rne(x, n) divides the integer x by 2^n and rounds to the nearest integer, with
ties going to the even one. With f = floor(x / 2^n) and r = x - f x 2^n:

- r < 2^(n-1) gives f,
- r > 2^(n-1) gives f + 1,
- r = 2^(n-1) gives f if f is even and f + 1 if f is odd.

satN(x) limits x to the range of a signed N-bit value, -2^(N-1) to
2^(N-1) - 1.

4.4 Weights, bias and score
---------------------------

The query loader computes one weight for each dimension and one bias for the
query. The products q[d] x s[d] and q[d] x o[d] are exact.

- w[d] = sat12(rne(q[d] x s[d], 20)), a signed 12-bit weight.
- bias = sat32(rne(q[0] x o[0] + ... + q[127] x o[127], 4)), a signed 32-bit value.

The score of node n with codes c[0] to c[127] is

- score(n) = sat32(w[0] x c[0] + ... + w[127] x c[127] + bias).

The sum of the 128 products always fits 27 bits, so only the final sum with the
bias can saturate. A larger score is better. Of two equal scores, the entry with
the lower node ID ranks higher. There is no other rounding, so every result is
exact.

4.5 Result beat
---------------

A result stream is 16 beats in rank order, best first. Beat 16 has result_last
set.

========== ============ ==========================================================
Bits       Field        Description
========== ============ ==========================================================
63:32      score        signed score of the entry, 0 when the entry is invalid
31:28      reserved     0
27         rejected     the query frame was rejected (section 6.1)
26         hop_limit    the search stopped at HOP_LIMIT with an entry unexpanded
25         error        an AXI error response or a rejected frame in this query
24         valid        the entry holds a scored node
23:0       id           node ID of the entry, 0 when the entry is invalid
========== ============ ==========================================================

The rejected, error and hop_limit flags are the same on all 16 beats of a
stream. Entries beyond the number of valid beam entries are sent with valid,
score and ID 0. The stream of a rejected frame has no valid entry, and
hop_limit is 0.

The error flag has two causes, which a host must handle differently. The host
reads them from bits 25 and 27 as the table below gives.

======= ========= ================================================ ======================================
error   rejected  Cause                                            Host action
======= ========= ================================================ ======================================
0       0         no error                                         none
1       0         AXI error response on a vector or neighbor list  retry the query or report the channel
1       1         query frame of other than 32 beats, no search    report a framing fault of the driver,
                                                                   do not retry
0       1         never sent
======= ========= ================================================ ======================================

A retry of a rejected frame is rejected again, because the fault lies in the
frame that the driver built. With error alone set, the search ran without the
reads that failed, so its valid entries hold correct scores but may miss
better nodes. An entry vector that returns an error gives 16 beats with error
set and valid clear, like a rejected frame, and only bit 27 tells the two
apart. Release 1.1 sends bit 27 as 0 on every stream, and release 1.2 sends
the rejected flag. Bit 25 has the same meaning in both, so a host that reads
only bit 25 sees no change.

5 Register ring
===============

5.1 Packet format
-----------------

The host sends packets around a ring of engines, each forwarding every byte to
the next one cycle later. A packet is seven consecutive bytes with
ring_in_valid high, and packets are separated by at least one cycle with
ring_in_valid low.

===== ============ ====================================================================
Byte  Field        Description
===== ============ ====================================================================
0     hop          hop count, the number of nodes to pass before the target
1     command      bit 7: 1 write, 0 read; bits 6:0 register address
2     data 7:0     write data or read data
3     data 15:8
4     data 23:16
5     data 31:24
6     status       0x00 from the host, filled in by the target node
===== ============ ====================================================================

5.2 Node behaviour
------------------

Each node forwards every byte of a frame one ring_clk cycle later. It changes
the hop count as the table below gives, and the target node replaces the data
bytes of a read and the status byte.

============= =============================================== =====================
Hop received  Action                                          Hop forwarded
============= =============================================== =====================
0x00          this node is the target and executes the packet 0xFF
0x01 to 0xFE  forward                                         received value - 1
0xFF          forward, the packet has been executed           0xFF
============= =============================================== =====================

A read takes the register's value when the command byte arrives, and the data
bytes are replaced as they pass. A node starts a frame only at a valid byte that follows a cycle with
ring_in_valid low. It executes a packet at its seventh byte, and only when all
seven bytes came in consecutive cycles of one frame. Bytes after the seventh,
up to the next idle cycle, are forwarded unchanged. A frame of fewer than seven
bytes is executed by no node. Its hop count is changed as above, and its data
bytes are replaced when the target's command byte is a read.

After a ring reset, ring_out_valid stays low and the node drops incoming bytes
until, after it has left reset, it has seen one cycle with ring_in_valid low. A
packet that starts during the reset, or after it but before that idle cycle, is
dropped whole and does not return to the host. A frame that a reset cuts
reaches the nodes downstream as a short frame followed by an idle cycle, and
the packets after that idle cycle are framed correctly.

A host sends hop count k to reach the engine k places downstream of its ring
output. A packet that returns to the host with hop 0xFF was executed, and its
status byte tells the outcome. A packet that reached no target comes back with
status 0x00 and its hop count reduced by the number of engines in the ring.

5.3 Status codes
----------------

The target node writes one of these codes into byte 6.

====== ============ ==========================================================================
Code   Name         Meaning
====== ============ ==========================================================================
0x01   OK           the read or write was done
0x02   BUSY         TABLE_DATA write refused, the previous table write is still pending
0x03   REFUSED      TABLE_DATA write refused, the core is in reset
0x04   BAD_ADDRESS  no register at this address, nothing written, read data 0
====== ============ ==========================================================================

A refused write changes no register and does not advance TABLE_INDEX.
REFUSED takes precedence over BUSY. A TABLE_INDEX write while a table write is
held is refused with BUSY too, so the index of a held write never changes under
it.

5.4 Register map
----------------

Every register is 32 bits wide and lives in the ring clock domain. Bits that the
table does not name read 0 and ignore writes. A ring reset returns every
register to its reset value.

======= ============ ====== ========== =======================================================
Address Name         Type   Reset      Fields
======= ============ ====== ========== =======================================================
0x00    CONTROL      rw     0x00000000 bit 0 ENABLE: the engine accepts a new query frame
0x01    GRAPH_BASE   rw     0x00000000 address bits 39:8 of the neighbor lists
0x02    VECTOR_BASE  rw     0x00000000 address bits 39:8 of the vectors
0x03    ENTRY_ID     rw     0x00000000 bits 23:0: ID of the search's entry node
0x04    HOP_LIMIT    rw     0x00000040 bits 15:0: most nodes a search expands
0x05    TABLE_INDEX  rw     0x00000000 bits 6:0: table row of the next TABLE_DATA write
0x06    TABLE_DATA   rw     0x00000000 a write sends the data to table row TABLE_INDEX
0x07    STATUS       ro/w1c 0x00000000 see below, reset value with CORE_RESET and
                                       TABLE_PENDING showing the core's state
======= ============ ====== ========== =======================================================

A TABLE_DATA write that is accepted (status OK) is posted. It is held in the
ring domain until the core writes the table row, within 16 ring cycles when no
query load holds it, and TABLE_INDEX then advances by one, wrapping from 127 to
0, so the table can be written with one TABLE_INDEX write and 128 TABLE_DATA
writes. A read of TABLE_DATA returns the last value accepted.

The STATUS register mirrors the core's state. Its fields reach the ring domain
within ten ring cycles after they change in the core.

====== ============== ================================================================
Bits   Name           Description
====== ============== ================================================================
0      BUSY           a query frame is loading or waits for its search, a search runs
                      or results are streaming
1      CORE_RESET     the core domain is in reset
2      WRITE_LOST     a core reset came while a table write was pending, write 1 to clear
3      TABLE_PENDING  a table write is held and not yet written by the core
31:16  QUERY_COUNT    result streams completed since the last core reset, modulo 2^16
====== ============== ================================================================

After a ring reset BUSY and QUERY_COUNT read 0 until the first mirror update,
at most eight ring cycles later. TABLE_PENDING stays 1 while the handshake of a
table write completes, including one posted before a ring reset. While the core
is in reset BUSY and QUERY_COUNT read 0, and CORE_RESET stays 1 for at most 24
ring cycles after rst_n rises. TABLE_DATA writes are refused for that time too.
The ring domain sees a core reset up to six ring cycles after rst_n falls. A
TABLE_DATA write executed in that time may get OK, and then sets WRITE_LOST.

Note: WRITE_LOST is set when a core reset meets a pending table write. The write
may or may not have reached the table, so the host must write that row again.
TABLE_INDEX then still points at that row. A write posted before a ring reset
never sets WRITE_LOST and does not move TABLE_INDEX.

6 Operation
===========

6.1 Query load
--------------

The engine accepts the first beat of a frame only while ENABLE is 1, no frame is
waiting for its search, and the search of the previous query has finished
scoring (its results may still be streaming). ENABLE is sampled only at the
first beat, so a frame that has started is always accepted to its end.

At the first beat the core requests a copy of GRAPH_BASE, VECTOR_BASE,
ENTRY_ID and HOP_LIMIT, which the query then uses to its end. The copy is taken
in the ring domain within six ring cycles after the first beat. The loader
reads one table row for each dimension in order and accepts at most one beat
every four cycles.

A frame of exactly 32 beats is a good frame. A frame that ends at a beat other
than the 32nd is rejected. Beats after the 32nd are accepted and discarded
until query_last. A rejected frame runs no search and returns 16 result beats
with error and rejected set and valid clear (section 6.6).

6.2 Search
----------

A search starts when its frame is loaded, the previous result stream has been
accepted to its last beat, and the visited bitmap for the new query has been
cleared. It runs as follows.

1. Clear the beam, the visited bitmap of this query having been cleared before.
2. Mark ENTRY_ID in the visited bitmap, request its vector and insert its score.
3. If the beam has no valid unexpanded entry, stop.
4. If HOP_LIMIT nodes have been expanded, stop and set hop_limit.
5. Take the best valid unexpanded entry, mark it expanded and read its neighbor
   list.
6. Scan words 0 to 31 in order. Skip a word whose valid bit is 0. Look up the
   neighbor in the visited bitmap. If its bit is set, drop the neighbor.
   Otherwise set the bit and request the neighbor's vector.
7. When every requested vector has been scored or discarded, go to step 3.

A score is inserted in the beam in rank order (section 4.4). When the beam holds
BEAM_WIDTH valid entries and the new score ranks below all of them, it is
dropped. Otherwise it is inserted, and when the beam was full its lowest entry
falls out. The beam's content at the end of
a hop therefore does not depend on the order in which vectors return.
BEAM_WIDTH is 24 (section 6.5). A vector with an error response on any beat is discarded and
sets error. A neighbor list with an error response on any beat is taken as
empty and sets error. HOP_LIMIT 0 scores only the entry node.

6.3 AXI requests
----------------

=================== =========== ==============================================
Request             axi_arid    axi_araddr
=================== =========== ==============================================
neighbor list of n  32          GRAPH_BASE x 256 + 128n
vector of n         0 to 31     VECTOR_BASE x 256 + 128n
=================== =========== ==============================================

The k-th vector requested in a hop, counting from 0, uses ID k. The entry node's
vector uses ID 0. At most one neighbor list and 32 vectors are outstanding.

Returns of different IDs may come in any order, and the beats of different
bursts may be interleaved. The memory controller must return only IDs that
were requested and must set axi_rlast on the fourth beat of each burst. A vector
is scored once its four beats have arrived. With whole bursts back to back
(read interleaving depth 1) a hop of n vectors takes 4n cycles plus an overhead
for the neighbor-list read, the scan and the pipeline. The overhead does not
grow with n and is at most 2L + 64 cycles, where L is the read latency from a
request's handshake to its first beat. Within that bound it depends on the read
latency and on the neighbor list. The scan spends one cycle on a dropped or
empty word and two on a surviving neighbor, whose bitmap row is read and then
written. With beats interleaved round-robin the same hop takes at most 3n + 1
cycles longer.

6.4 Visited bitmap
------------------

The visited bitmap holds 2^14 bits. Node ID i maps to index h(i) by the XOR hash
below, in which h(i) bit k is the XOR of the ID bits listed.

=========== ==========================
h bits      ID bits
=========== ==========================
13 to 4     i[k] XOR i[k+10]
3 to 0      i[k] XOR i[k+20]
=========== ==========================

The row is h[13:6] and the bit within the row is h[5:0]. Two different IDs
with the same index collide, and the second of them is dropped as visited. The
engine keeps two bitmaps. They swap at each search start, and the one used by
the previous query is cleared during the new search. Both are cleared after a
core reset.

6.5 Beam and results
--------------------

The beam holds BEAM_WIDTH entries of score, ID, valid and expanded flags, sorted
in rank order. BEAM_WIDTH is a parameter of the RTL, accepted from 24 to 48,
and is set to 24 in this block. The value was chosen from the cell count of the
first synthesis and placement, which at 32 entries already lay above the
planned 50,000 placed cells. Its valid and expanded flags are cleared at each search start,
when a rejected frame's results are prepared, and by a core reset.

6.6 Result stream
-----------------

When a search stops, or a rejected frame reaches its turn, the engine sends the
16 best entries as section 4.5 gives. The next query may load while results
stream, but its search starts only after the last result beat has been
accepted.

7 Resets
========

7.1 Core reset
--------------

A core reset alone aborts the query in progress and returns every core register
to its reset value. The memory controller and the stream partners must be reset
with the engine, because no outstanding read, half frame or half result stream
survives the reset. query_ready and axi_rready are low from the second rising
clk edge after rst_n falls, and result_valid and axi_arvalid from the third.
From the end of the reset result_data reads 0 until the first beat of the next
result stream, except that bit 27 can be set once a rejected frame has ended.
After the reset both bitmaps are cleared before the first search, which takes
256 cycles, and a frame may load meanwhile. The scale table keeps its contents.
The ring node keeps forwarding, and a TABLE_DATA write addressed to the engine
while its core is in reset gets status REFUSED once the ring domain has seen
the reset (section 5.4).

7.2 Ring reset
--------------

A ring reset alone returns the registers to their reset values, so ENABLE is 0
and no new frame is accepted until the host enables the engine again. ENABLE
reaches the core through a synchronizer, and the core also masks it while
ring_rst_n, synchronized into clk, is low. A first beat in the first two clk
cycles after ring_rst_n falls may therefore still be accepted, and none is
accepted after that until ENABLE is written again. At power-up the mask keeps
query_ready low until the ring registers hold their reset values, whichever
reset is released first. A query
already running completes with its copy of the configuration (section 6.1).
The node's packet framing restarts as section 5.2 gives. A table write that was
posted before the reset is still written to its row with its own data.

8 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or
resource.

===================================================================== =================================================================
Case                                                                  Outcome
===================================================================== =================================================================
Table write and a query load                                          A load sees the old or the new row of a write that is pending at
                                                                      its first beat or accepted up to four ring cycles after it, never
                                                                      a mixture. A write accepted later is held until the load's last
                                                                      read.
Second table write while one is held                                  Refused with BUSY.
Table write during a core reset                                       Refused with REFUSED, except in the first six ring cycles after
                                                                      rst_n falls, as for a pending write.
Core reset with a table write pending                                 WRITE_LOST is set, the row may or may not be written.
WRITE_LOST clear and a core reset that sets it                        The later one stands. In the same ring cycle the bit is set.
Two IDs on one bitmap row                                             The second sees the bit the first set, in one neighbor scan or
                                                                      across hops.
Repeated ID in one neighbor list                                      The second copy is dropped.
Neighbor that is an earlier hop's node                                Dropped as visited.
Ring write and a query's first beat                                   A write executed more than one ring cycle before the first beat
                                                                      is seen. One executed from then until six ring cycles after the
                                                                      first beat gives the old or the new value, which one is free.
Configuration write during a query                                    No effect on the running query when executed more than six ring
                                                                      cycles after its first beat, it applies from the next one.
Ring reset during a query                                             The running query completes with its copy of the configuration.
Ring reset at a query's first beat or up to six ring cycles after it  The query uses the values from before the reset or the reset
                                                                      values, which one is free.
Result stream and the next frame                                      The frame loads, and its search waits for the last result beat.
Neighbor list and vector returns                                      May interleave in any order.
===================================================================== =================================================================
