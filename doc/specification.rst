.. ============================================================================
.. specification.rst: block specification, floorplan and clocking of isiro-vse
.. ============================================================================

=============================
isiro-vse block specification
=============================

1 Design
========

isiro-vse is the SQ8 scoring engine of a near-memory vector search
accelerator. It runs a greedy beam search for one query at a time over a flat
neighbor graph held in LPDDR5X, and it owns one x32 channel through a 256-bit
AXI4 read master. The block is one flat ASAP7 hard macro with the top module
``isiro_vse``, signed off as a single level.

A query is processed in the following order. The query loader takes 128 signed
16-bit values from the query stream, folds each with the scale of its
dimension into a 12-bit weight and forms the offset bias. The hop unit then
requests the vector of the entry node, and its score seeds the beam. Each hop
takes the best unexpanded beam entry, marks it expanded, fetches its 32
neighbor IDs, drops the IDs already set in the visited bitmap and requests the
vectors of the others. Vectors land in the vector buffer in any order, and the
multiply array scores one every 4 cycles. The next hop starts when every vector
of the current hop has retired. When no unexpanded entry remains, the beam unit
sends its best 16 entries on the result stream.

Ports, register fields and bit positions are given in the interface
specification and are not repeated here. The main figures of the block are
listed below.

======================== ===================================================
Parameter                Value
======================== ===================================================
Core clock               1.067 GHz (937.5 ps)
Ring clock               250 MHz, asynchronous to the core clock
Vector throughput        one 128-byte vector every 4 core cycles
Score latency            7 cycles, limit 9
Pass-through latency     exactly 2 core cycles
Beam width               ``BEAM_WIDTH`` = 24, accepted from 24 to 48
Size                     about 50,000 placed cells and seven SRAM macros
Outline                  203.04 x 101.52 um (die 20,612 um2), set at RTL freeze
======================== ===================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks. They are named as below in the RTL, the SDC and the
limits.

========== ========== ============= ============== ==================================
Port       SDC clock  Period, func  Period, shift  Serves
========== ========== ============= ============== ==================================
clk        core_clk   0.9375 ns     10 ns          every unit except the ring node
ring_clk   ring_clk   4.0 ns        10 ns          ring node
========== ========== ============= ============== ==================================

The core period follows from the channel. An LPDDR5X-8533 x32 channel moves
4 bytes per transfer at 8533 MT/s, which is 34.1 GB/s. One 32-byte AXI beat
holds eight transfers, so the core clock is 8533 MT/s / 8 = 1.067 GHz
(937.5 ps). At one beat a cycle the array then takes 32 B x 1.067 GHz =
34.1 GB/s, the full rate of the channel. The ring clock is asynchronous to the
core clock.

2.2 Resets
----------

Each clock has its own active-low reset, ``rst_n`` for the core and
``ring_rst_n`` for the ring node. Both are asynchronous inputs. Each passes a
two-flop synchronizer (``sync_cell``) in its own domain and then acts as a
synchronous reset. No port accepts a transfer while the logic behind it is in
reset. Every clock gate's enable includes the synchronized reset, because a
gated flop whose function is idle would otherwise get no edge during reset.

A reset of one domain alone acts as follows. The timing of reset entry and
release and the state after each reset are given in the interface
specification, sections 2.1 and 7.

- A core reset aborts the running query and resets the whole core clock
  domain. The memory controller (as ARESETn) and the query and result stream
  partners are reset with the engine, so no outstanding read, half frame or
  half result stream survives it. The ring node keeps forwarding, and a table
  write addressed to this engine during the reset is refused.
- A ring reset returns the configuration registers to their reset values, so
  no new query is accepted until the host enables the engine again. A query
  already running completes with the configuration that it copied at its
  start. A crossing handshake cut by either reset leaves no spurious transfer
  on the other side.
- The pass-through stages have no reset and no clock gate, so a reset of this
  engine never disturbs the bus of its neighbors.

2.3 Modes
---------

The block has two modes, ``func`` and ``shift``, listed below. Setup
uncertainty is 30 ps and hold uncertainty 8 ps in both.

======= =============== =============== ==========================
Mode    core_clk        ring_clk        scan_en
======= =============== =============== ==========================
func    1.067 GHz       250 MHz         0
shift   100 MHz         100 MHz         1 by case analysis
======= =============== =============== ==========================

The flow times and repairs against one SDC that leaves ``scan_en`` free. With
``scan_en`` held at 1 the timer passes no edge through a clock gate, which
would leave the gated flops untimed in shift mode and their chain links
without hold repair. Only the sign-off modes hold ``scan_en`` by case
analysis.

2.4 Scan and clock gating
-------------------------

The block uses full scan with ASAP7 SDFH flops. The flops are replaced and
stitched by the project's own odb script, because scan_replace fails on
ASAP7. There are 17 chains, each within one clock domain. Chains 0 to 15 run
on ``core_clk``, and chain 16 runs on ``ring_clk``.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, whose test enable
is ``scan_en``. The weight register, the beam entries, the neighbor list, the
slot table and the array stage registers are gated.

3 Ports and pins
================

Every port is listed in the interface specification, section 2. The groups
below give the edge, the clock and the functional-mode budget of each.
Budgets are input and output delays counted from the mean clock arrival at the
registers. The time left inside the block is the period less the budget and
the 30 ps setup uncertainty.

================== ========== ========= ===== ================ ===================
Group              Edge       Clock     Pins  Budget           Left inside
================== ========== ========= ===== ================ ===================
AXI4 AR channel    south      core_clk  56    375 ps           532.5 ps
AXI4 R channel     south      core_clk  267   375 ps           532.5 ps
Query stream       north      core_clk  67    515 ps           392.5 ps
Result stream      north      core_clk  67    515 ps           392.5 ps
Ring               north      ring_clk  18    1.6 ns           2.37 ns
Clocks and resets  north                4     asynchronous
Scan               north      both      35    40% of period    60% less 30 ps
Pass-through in    west       core_clk  288   470 ps           437.5 ps
Pass-through out   east       core_clk  288   470 ps           437.5 ps
================== ========== ========= ===== ================ ===================

The south edge therefore carries 323 pins, the north edge 191 and each side
edge 288, which is 1,090 in all. On the 203.04 um south edge the AXI pins
lie 0.63 um apart on average. The pass-through pins are on M6, and the 288
pins of each side edge stand on every second M6 track (128 nm apart), so they
take 36.8 um of the 101.52 um edge. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

4 Units and memories
====================

4.1 Modules
-----------

Each unit is one module with its own files. The cell counts below are
estimates of synthesized cells at a beam width of 32.

=================== ===================================================== ========================== ======
Module              Function                                              Macros                     Cells
=================== ===================================================== ========================== ======
``query_loader``    query stream, weight folding, bias                    1 x ``fakeram7_256x32``    2,500
``hop_unit``        search sequencing, neighbor list, visited bitmap,     2 x ``fakeram_256x64``     5,600
                    AR channel, slot table
``vector_buffer``   R-beat writes, ready queue, read scheduling           4 x ``fakeregfile_128x64`` 600
``multiply_array``  weight register, 32 lanes, compressor tree,                                      17,000
                    accumulator, score
``beam_unit``       sorted beam, insertion, selection, result stream                                 9,300
``ring_node``       ring packets, configuration registers, crossings                                 2,000
``pass_through``    two stages of 288 flops                                                          700
=================== ===================================================== ========================== ======

The total is about 38,000 cells at synthesis and 45,000 after placement.
SRAMs, clock gates and synchronizers sit behind wrappers (``sram_*``,
``clock_gate``, ``sync_cell``). The project writes its own macro models,
because the kit's fakeregfile model has the wrong ports and its fakeram models
OR their writes.

4.2 Memories
------------

The seven macros are listed below with their LEF sizes. Every macro clock pin
loads its net with 25 fF, and a two-port macro has two of them.

=========================== ===== ============== ========= =========== ===========================
Macro                       Count Size (um)      Area      Total area  Use
=========================== ===== ============== ========= =========== ===========================
``fakeram7_256x32``         1     8.36 x 42.00   351 um2   351 um2     scale and offset table
``fakeram_256x64``          2     16.72 x 42.00  702 um2   1,404 um2   visited bitmaps
``fakeregfile_128x64``      4     8.36 x 33.60   281 um2   1,124 um2   vector buffer
Total                       7                              2,879 um2
=========================== ===== ============== ========= =========== ===========================

The scale and offset table uses 128 of its 256 rows, one for each dimension.
The two bitmaps hold 256 x 64 = 2^14 bits each, which sets the 14-bit hash
index. One serves the running query while the other is cleared by 256 writes.
The vector buffer holds one hop's 32 vectors. Each of its four macros holds one
64-bit quarter of every 256-bit beat, and the 128 rows hold the four beats of
the 32 slots.

4.3 Beam width
--------------

``BEAM_WIDTH`` is the sizing parameter of the block. It was planned at 32 and
is accepted from 24 to 48. The value is set after the first synthesis to come
nearest 50,000 placed cells, and nothing else changes with it. The throughput
per vector does not depend on it.

The first placement at 32 entries held 58,656 standard cells, because the
units came out larger than their estimates. The beam unit grows by about 365
synthesized cells per entry, so 24 entries, the accepted width nearest to the
plan, was chosen (run 01 in runs/). The block still lies above 50,000 placed
cells at that width.

5 Number formats
================

The formats and widths of the arithmetic are listed below. The exact bit
positions, the rounding rule and the result beat are given in the interface
specification, section 4.

============================ ======== ======= =========================================
Value                        Format   Width   Derivation
============================ ======== ======= =========================================
query value q                signed   16
scale s                      unsigned 16
offset o                     signed   16
weight w                     signed   12      sat12(rne(q x s, 20))
code c                       unsigned 8
product w x c                signed   20      at most 2048 x 255 = 522,240 in magnitude
sum of 128 products          signed   27      magnitude at most 66,846,720, below 2^26
sum of 128 q x o             signed   39      up to 128 x 2^30 = 2^37
bias                         signed   32      sat32(rne(sum, 4))
score before saturation      signed   33      27-bit sum plus 32-bit bias
score                        signed   32      sat32
============================ ======== ======= =========================================

Within the score, the sum of products cannot saturate, and only the addition
of the bias can. The weight saturates only at the positive end, for products q x s of at
least 2047.5 x 2^20. The only roundings are in the weight and the bias, so
every result is bit-exact against the model. A larger score is better, and of
two equal scores the lower ID ranks higher.

6 Memory access and search
==========================

Every AXI request reads 128 bytes as four 32-byte INCR beats (``axi_arlen``
= 3), aligned to 128 bytes. The neighbor list of node n lies at
``GRAPH_BASE`` x 256 + 128n and the vector of node n at ``VECTOR_BASE`` x 256
+ 128n, because both base registers hold address bits 39:8. A vector request
takes the ID of its buffer slot (0 to 31), and a neighbor-list request takes
ID 32.

With whole bursts back to back (read interleaving depth 1), a hop of n vectors
takes 4n cycles plus a fixed overhead. Returns of different IDs may come in
any order and are still handled correctly when their beats are interleaved.
Because a vector is scored only once its four beats have landed, a hop with
beats returned round-robin takes at most 3n + 1 cycles longer than with whole
bursts. An error response
discards that vector, or leaves that neighbor list empty, and sets the
query's error flag.

The visited bitmap is indexed by a fixed XOR hash of the 24-bit ID to 14 bits.
Each neighbor is a read, test, set and write of one row, and the next read
must see that write, also for two IDs on one row and for a repeated ID. The
entry node is marked before it is requested. A hash collision drops a node,
and the model uses the same hash. ``HOP_LIMIT`` ends a search early and flags
the results.

A hop ends when its neighbor scan is done and every vector that it issued has
retired. A vector retires when its score reaches S6, whether the beam keeps it
or not, or when an error response discards it. A hop that issues no vector
ends at the end of its scan. The valid and expanded flags of the beam are
cleared at each search start.

A query frame ends at ``query_last``. A frame of any length other than 32
beats runs no search and gets 16 result beats with the error and rejected
flags set and no valid entry. The rejected flag lets the host tell its own
framing fault from an AXI error, which sets the error flag alone. Release 1.1
sends the rejected flag as 0, and release 1.2 sends it. The next query may
load while results stream, but its search starts only after the last result
beat has been accepted.

The beam unit drives the result stream from one 64-bit output register
(``result_data``). At each beat it loads the score, valid flag and ID of the
entry of that rank and the query's error and hop_limit flags. Bit 27, the
rejected flag, loads once a stream instead. It takes the value of
``beam_clear`` in the cycle in which ``result_start`` is registered, holds
through the 16 beats and is cleared by a core reset. The hop unit registers
``beam_clear`` whenever it takes a frame, and registers ``result_start`` in
the same cycle only when that frame is rejected. A good frame's stream starts
at the end of its search, and no frame is taken while a search runs, so
``result_start`` of a good frame never meets ``beam_clear``. The flag
therefore needs no new signal between the two units.

7 Score pipeline
================

The multiply array takes one 32-byte beat a cycle. Lane j of beat b multiplies
code 32b + j by its weight. Each weight is recoded into six radix-4 signed
digits in the read cycle and registered per lane, and the sum stays in
carry-save form until the last beat. Both methods follow "A SPT
Treatment to the Realization of the Sign-LMS Based Adaptive Filters"
(section III) and the thesis on MAC-modularization of digital filters with
redundant number arithmetic (section 3.3).

The stages are listed below. The depths are the stage delays (clock-to-output,
logic, wire, setup, skew and uncertainty) that the stage-balance script
measured at SS after the clock tree of trial D in run 11, with propagated
clocks and placement parasitics. Trial D had one set of part registers, so the
S6 figure is its shift path. The gate path is derived in the text below.

===== ====== ============================================================ ===========================
Cycle Stage  Work                                                         Depth at SS
===== ====== ============================================================ ===========================
1     read   buffer read of beat b, lane weight select and recode,        240 ps SRAM access plus wire
             capture register
2     S1     partial products, two lanes (12 rows) compressed to 2 rows   707 ps
3     S2     32 rows compressed to 7                                      657 ps
4     S3     7 rows and the carry-save accumulator compressed to 2,       619 ps
             cleared at beat 0, block carries and the carry into each
             4-bit block of the final add
5     S4     after beat 3, carry-propagate add from the block carries     631 ps
             with the bias, saturation, replicated score register
6     S5     compare of the new score with every beam entry in four       623 ps
             16-bit parts, registered as a greater and an equal bit per
             part, in two copies
7     S6     rank decision from the parts, shift and write of the         663 ps
             entries (insertion), valid and expanded flags
===== ====== ============================================================ ===========================

The main figures of the pipeline are derived as follows.

- Throughput. A vector of 128 codes is four 32-byte beats, and the array takes
  one beat a cycle, so it scores one vector every 4 cycles.
- Latency. The score latency is counted from the buffer read of a vector's
  last beat to beam insertion, with the read, capture and registered score
  included. It is 7 cycles against a limit of 9. The next hop cannot issue
  until the last score lands, so every cycle of latency lengthens each hop.
  The 2 spare cycles are about 1.5% of a hop of 32 vectors (128 cycles).
- Stage balance. The worst register-to-register delays of S1 to S6 must lie
  within 140 ps of each other at SS on the final parasitics. Until run 08 the
  compare and the write were one stage, S5, of 913.5 ps, against 563.4 ps for
  S3. Its path ran from a score copy through the 56-bit compare to the enable
  of an entry's clock gate. That gate's clock pin sits about 140 ps earlier
  in the tree than the flops that launch into it, and its enable needs about
  70 ps of setup, so the gate path costs some 210 ps beyond its logic. The
  split puts the compare in S5 and the rank decision, the shift selects and
  the gate enables in S6. With the compare in 8-bit parts and saturation left
  in S4 (trial A of run 11), S5 held 528 ps and S6 735 ps. With saturation
  moved to S5 (trial B), S3 and S4 fell to 509 and 549 ps. The stage
  boundaries were therefore moved as well. The last compressor level of S2
  (7 rows to 5) moved to S3, where 9 rows take as many levels as 7 did, and
  the parallel prefix over the eight block carries moved from S4 to S3. The
  compare uses four 16-bit parts (trial D: spread 107 ps after the tree,
  against 164 ps with two 28-bit parts in trial C). The gate path of trial D
  reached 726 ps, with 470 ps of logic behind the 56-load shift select, so the
  part bits are registered twice. One copy drives only the rank decision for
  the clock-gate enable (about 220 ps of logic, so about 480 ps with the tree
  and setup), and the other the shift selects, whose path is then the longest
  of S6. Compressor levels, part widths and copies are moved between stages to
  hold the spread, never delay added.
- Period. The stage delays include clock-to-output, setup, skew and the
  30 ps setup uncertainty, so the deepest stage (707 ps) leaves 230 ps of the
  937.5 ps period for derates and repair.
- SRAM access. The 240 ps read is the 218 ps access of the typical-only macro
  model with the 10% derate that applies to such instances.

The weight register holds 128 weights of 12 bits (1,536 flops). The loader
writes it as a shift chain through the lanes, one weight a cycle, so no
write-data flop fans out to 128 slots. The beat select reaches 32 lanes of
12-bit weight multiplexers, which is 384 loads per select bit. The new score
reaches about 96 loads at 32 beam entries and 144 at 48. Both are therefore
replicated, each copy carrying a keep attribute so that synthesis does not
merge it, and each sized for at most 31 functional loads because its scan
input adds one more. That takes at least 13 copies of each select bit and 4
copies of the score (5 at 48 entries). The fanout script runs on the
synthesized netlist in CI and on the placed design.

The insertion takes two cycles. In S5 every entry compares its stored key with
the key of the new score in four 16-bit parts, and registers for each part
whether the new key is greater and, above the lowest part, whether the two
are equal. Each entry keeps two copies of these seven bits, one for the shift
selects and one for its clock-gate enable. The key is the
score with its sign bit inverted followed by the inverted ID, so that rank
order (section 4.4 of the interface) is one unsigned compare. In S6 the parts
give the rank decision of each entry, in which an invalid entry always ranks
below the new score. Every entry at or below the new rank is written through
its clock gate, each taking the entry above it or, at the insertion point, the
new score. The valid and expanded flags move with the entries, and the new
entry is valid and not expanded. A new key equal to a stored one ranks below
it, which cannot happen within a search because the visited bitmap lets each
ID be scored once. S6 reads the score and ID from the S4 score copies, and an
insert flag from replicated registers, one for every six entries (4 at 24
entries, each kept). The insert flags are cleared by a core reset, so a score
in S5 at a reset is neither written nor retired. S6 retires the vector, and
the hop unit counts a score retire and an error discard in the same cycle as
two. A hop ends at the earliest in the cycle after the S6 write, when the
entries already hold the new score.

The split is correct only under the rules below. The beam unit asserts what
each rule guarantees to it: no score in S5 while one is in S6, and no clear,
expansion or result stream while a score is in S5 or S6. The score pipeline
bench drives each hazard at the tightest spacing that the rules allow, and
checks the 4-cycle spacing itself.

- Two scores are at least 4 cycles apart, because a vector is four beats and
  the array takes one beat a cycle. No score is therefore in S5 while the one
  before it is in S6, S5 always compares with the entries as the previous
  insertion left them, and the score copies, which are loaded only when a
  score leaves S4, still hold the score in S6.
- The beam is cleared only at a search start or for a rejected frame, and
  either waits until no vector is outstanding and the previous result stream
  has ended, so a clear never falls in S5 or S6.
- An expansion reads and marks the beam only after the hop has ended, and a hop
  ends only when every vector that it issued has retired in S6. The request
  cycle selects the best unexpanded entry, and the next cycle marks it and
  returns its ID with expand_done. No expansion request or mark is therefore
  in S5 or S6.
- The result stream reads the entries only after the search has ended, so no
  result beat is taken while a score is in S5 or S6.

8 Ring node
===========

The ring node is an 8-bit daisy-chained register port on ``ring_clk``. A packet
is seven consecutive bytes (hop count, command, four data bytes least
significant first, status), and packets are separated by at least one idle
cycle. The node forwards every byte one ring cycle later and has no
back-pressure. It decrements the hop count as it forwards. The node that
receives 0x00 executes the command, fills in the status and any read data and
forwards 0xFF, and a node that receives 0xFF forwards it unchanged. All eight
engines therefore carry the same netlist, and no other node executes the
packet. The packet format, the status codes and the register map are given in
the interface specification, section 5.

A node starts a frame only after an idle cycle and executes only a complete
frame. After its own reset it waits for an idle cycle, so a frame cut by a
reset reaches the nodes downstream as a short frame and the ring realigns.
Writes are posted.

A packet with its idle cycle takes at least 8 ring cycles (32 ns). Loading the
whole scale and offset table takes one ``TABLE_INDEX`` write and 128
``TABLE_DATA`` writes, which is at least 4.1 us.

The configuration registers live in the ring domain. The crossings to and from
the core are listed below.

=========================== ============== ===================================================
Crossing                    Direction      Method
=========================== ============== ===================================================
``rst_n``, ``ring_rst_n``   pin to domain  two-flop synchronizer in the receiving domain
configuration               ring to core   consistent copy taken at each query start
table write                 ring to core   handshake, held during a query load until its last
                                           table read, refused with BUSY when the holding
                                           register is full
status                      core to ring   busy, core reset, pending write and query count
                                           mirrored for reads
=========================== ============== ===================================================

A query's load always sees an unchanging table, because a write that reaches
the core during the load waits for the load's last table read. A write that
the core later loses to a core reset sets a sticky status bit.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 2:1 rectangle, wide east to west, sized from 54% starting
utilization at RTL freeze. The RTL was frozen at commit 9b21e91, the last
commit that changes rtl/. Its synthesis (flow stage 1, SS views) and the scan
netlist that enters the floorplan give the figures below.

=================================== ==============
Item                                Value
=================================== ==============
synthesized cells                   50,348
synthesized standard-cell area      7,260 um2
SRAM macro area (seven macros)      2,821 um2
scan netlist and SRAMs at floorplan 10,843 um2
starting utilization                54.3%
core area                           19,959 um2
core                                200.88 x 99.36 um
margin                              1.08 um
outline                             203.04 x 101.52 um
die area                            20,612 um2
=================================== ==============

The starting utilization counts the scan flops, which replace the plain flops
in the floorplan stage before any cell is placed. Both sides of the outline are
multiples of 2.16 um, so that rows, sites and the M5 pin grid line up with the
die edge, and 54.3% is the nearest such size to 54%. The trial estimate before
synthesis was 196 x 98 um, from 50,000 cells of an assumed 0.15 um2 each.

9.2 Regions
-----------

The regions follow the data flow. The AXI pins lie on the south edge below the
buffer and the bitmaps, and the stream and ring pins on the north edge beside
the loader and the beam. The regions are listed below.

===================== =======================================================================
Region                Contents
===================== =======================================================================
south, center         four vector-buffer SRAMs flush with the edge in two mirrored pairs,
                      pins facing the lane columns between them, R-data pins below them
south, west           two bitmap SRAMs flush with the edge, pins facing the hop unit between
                      them, AR pins below
center                multiply array above and between the buffer SRAMs, lanes in order
                      west to east
north, west           query pins, query loader, scale SRAM flush with the north edge
north, center, east   ring node, clock, reset and scan pins, beam unit, result pins
north band            pass-through pins on M6, 288 on each side edge at equal heights,
                      stage 1 fenced within 10 um of the west edge and stage 2 within
                      10 um of the east edge
===================== =======================================================================

Macros are placed by script at positions computed from the outline, with halos
and channels checked on the congestion map. The bitmap SRAMs and the scale
SRAM are each 42 um tall, so where they share a column only 15.3 um of the
99.36 um core height lies between them.

The pass-through takes exactly two stages because the span is too long for one
cycle. Each pass-through port keeps 437.5 ps inside the block, and stage 1
within 10 um of the west edge and stage 2 within 10 um of the east edge keep
both port paths short. The wire between the stages, about 176 um on M4 and M6, then
has a whole cycle. The latency of 2 cycles is fixed by the timing budget of
the neighbors. The two stages hold 576 flops.

9.3 Layers and power grid
-------------------------

Signals use M1 to M7. M8 and M9 carry the chip's grid, and the block uses
nothing above M7. The power grid uses M1 and M2 rails and straps up to M7,
whose straps carry the block's supply pins. The SRAM supply pins on M4 are
joined by M5 straps.

Static IR drop is at most 3% per rail, with 2 mW per SRAM macro assumed
(14 mW for the seven). It is judged with sources where the chip's M8 straps
cross the block's M7 straps, assumed every 20 um for each rail, at y = 5.76 to
85.76 um for VDD and 15.76 to 95.76 um for VSS. Between its sources no point
of an M7 strap lies more than 10 um from one, and the strap ends lie 14.7 um
from the nearest. Each M7 strap meets five sources per rail over the
101.52 um height. The chip must meet this pitch, and the integration notes
state it.

9.4 Clock tree
--------------

The clock tree is built from ``clk``. Each SRAM macro gets a leaf buffer of its
own after the tree, which drives both clock pins of a two-port macro and is
balanced to the register leaves. A leaf of 25 scan flops carries about 12 fF of
clock pins (0.48 fF each), and a two-port macro adds 50 fF. A leaf shared by 25
flops and one macro reaches about 63 ps of slew at TT, and a mirrored pair on
one leaf about 98 ps, against the 60 ps limit.

The upper levels of each tree carry a non-default rule. It comes from the
tree builder's stock setting (``-apply_ndr half``, the default of the
installed OpenROAD's ``clock_tree_synthesis``), which the flow leaves as it
is. The builder makes one rule for each of the 135 clock roots (``clk``, the
register tree ``clk_regs``, ``ring_clk`` and the 132 clock gates), named
``CTS_NDR_0`` to ``CTS_NDR_134``, all with the same values. Each root net
and the first buffered level (``clknet_0_*``) of its tree carry it, and so
do the two delay-buffer nets of ``clk`` and the two second-level nets of
``clk_regs``, 274 nets in all. The leaf nets that reach the flops and the
nets of the SRAM leaf buffers carry none. The rule keeps each layer's width
and doubles its spacing, as listed below.

=========== ============ ============== ====================
Layers      Width (um)   Spacing (um)   Layer spacing (um)
=========== ============ ============== ====================
M1 to M3    0.018        0.036          0.018
M4, M5      0.024        0.048          0.024
M6, M7      0.032        0.064          0.032
M8, M9      0.040        0.080          0.040
=========== ============ ============== ====================

The wider spacing lowers the coupling of the long upper-level nets, which
switch every cycle, to their neighbours, so that crosstalk moves the clock
arrival less. Release 1.1's wires do not keep it everywhere. The survey of
every clock wire against its rule (``scripts/check_ndr_spacing.py
--survey``, ``make -f eco/eco.mk clock-rule-report``) finds approaches
beside rails, cell obstructions and other nets on M1 to M3, none closer than
the layer spacing. The integration notes (section 4.4) give the figures.
Every extracted parasitic and timing figure of the block comes from the
wires as they are.

9.5 Spare cells
---------------

The block carries spare cells so that a late functional fix can be made in
metal alone. They are placed after global placement in 87 clusters on a
staggered grid over the free core, outside the SRAMs with their 2 um halos and
outside the pass-through fences, and legalized with the other cells. Each
cluster holds the LVT cells below, 1,131 cells and 134.5 um2 in all, about
1.6% of the standard-cell area.

============== ============================== ===========
Type           Cell                           Per cluster
============== ============================== ===========
inverter       ``INVx2_ASAP7_75t_L``          2
buffer         ``BUFx2_ASAP7_75t_L``          1
NAND2          ``NAND2x2_ASAP7_75t_L``        1
NOR2           ``NOR2x2_ASAP7_75t_L``         1
AOI21, OAI21   ``AOI21x1``, ``OAI21x1``       1 each
AOI22, OAI22   ``AOI22x1``, ``OAI22x1``       1 each
mux            ``AO22x2_ASAP7_75t_L``         1
flop           ``DFFHQNx2_ASAP7_75t_L``       1
tie low        ``TIELOx1_ASAP7_75t_L``        2
============== ============================== ===========

The kit has no mux cell, so the AO22 with one of the cluster's inverters on
the select stands in for a 2:1 mux. Every input, the flop's clock included, is
tied low through a tie cell, and every output is open. The spare flops stay
off the clock tree, so they take no clock power and add no sink that the tree
would balance. A fix joins a flop's clock to the nearest leaf net of the tree.
The spares and their tie nets are ``dont_touch`` and lie on no scan chain.

In the grid as placed, every point of the free core lies within 15 um
(Manhattan) of each spare type, and the floorplan check fails a placed or
final database that misses it. The distance D follows from the wire that a fix adds, about 2D from the fix
point to the spare and on, at SS with the platform's wire RC (32.3 ohm/um,
0.173 fF/um) and a 2 fF load pin.

======= ======= ======== ========= ====================== ==================
D       Wire    Wire C   Wire R    Wire delay             Slew, OAI22x1
======= ======= ======== ========= ====================== ==================
10 um   20 um   3.5 fF   646 ohm   2.4 ps                 84 ps
15 um   30 um   5.2 fF   969 ohm   4.5 ps                 107 ps
20 um   40 um   6.9 fF   1293 ohm  7.1 ps                 130 ps
======= ======= ======== ========= ====================== ==================

At 15 um the wire adds 4.5 ps, under a third of the 14 ps of setup slack that
a fix can expect on the block's worst paths, and the weakest spare stays far
under the 288 ps that repair aims at. The x2 cells add 13 to 16 ps of cell
delay for that load, and the x1 cells about 26 ps, so a fix on a path with
less than about 25 ps of slack takes an x2 spare or the nearest cluster. At
10 um the clusters would take about 3% of the cell area.

The spare flop is a plain ``DFFHQNx2``, so a flop that a fix puts to use
joins its scan chain through a mux built from the cluster's gates. The spares
of the next all-layer build are scan flops (``SDFHx1``), so that a later ECO
flop joins a chain without a mux.

A metal-only ECO uses spares and cannot place new ones, so it lengthens the
reach around the clusters it uses. After such an ECO the reach of the unused
spares is a reported figure, given with the clusters used, for planning the
next fix, and the 15 um is not applied. The floorplan check of an ECO
database reads the ECO's description and still fails when a spare is used
that the description does not name, when a named spare is not in use, and
when an unused spare is not tied, has a load or is not ``dont_touch``.
Sign-off's frozen check holds every cell to its place. The reach after
release 1.2's ECO, which uses cluster ``r8c7``, is listed below for the five
types that exceed 15 um there (runs 20 and 21). Every other type stays
within 14.5 um.

============== ============= ===================
Type           Reach (um)    Farthest point (um)
============== ============= ===================
NOR2           22.4          (157.6, 99.6)
OAI22          22.1          (156.6, 99.6)
flop           22.0          (157.6, 99.6)
buffer         21.9          (157.6, 99.6)
AOI22          21.8          (156.6, 99.6)
============== ============= ===================

9.6 Metal-only ECO of release 1.2
---------------------------------

Release 1.2 adds the rejected flag (section 6) to release 1.1's final layout
in metal and vias alone. Every cell keeps its master, place and orientation,
and the fill is unchanged. The new register ``result_data[27]`` and its
logic are made from the cluster whose flop lies nearest the port, which is
``r8c7``, 5.4 um from the pin on the north edge. The cells it uses are listed
below.

=================== ======================= =====================================================
Spare cell          Function                Connections
=================== ======================= =====================================================
``dff_0``           ``result_data[27]``     D from the scan mux, CLK on the leaf that clocks
                                            ``result_data[25:26]``, QN the flag
``aoi22_0``         next-state select       ``result_start`` and ``beam_clear``, the inverted
                                            ``result_start`` and the flag
``nor2_0``          core reset              a copy of ``core_rst`` and the select's output
``oai22_0``         scan mux                scan input from ``result_data[26]``, ``scan_en`` and
                                            its inverse, and the next state
``inv_0``           ``scan_en`` inverter    the nearest leaf net of the ``scan_en`` tree
``buf_0``           port buffer             the flag to the port ``result_data[27]``
=================== ======================= =====================================================

The flop holds the flag on QN, so its D input takes the complement of the
next state. The select gives the complement of
``result_start ? beam_clear : flag``, the NOR2 clears it under a core reset,
and the OAI22 inverts it again in functional mode and passes the scan input
in shift, so that QN follows the scan input without inversion. The port's
former tie cell stays in place on a net of its own with no load, because
sign-off's netlist comparison counts a cell with no connection as removed. Each input net is the copy of its signal,
through the tree's buffers and inverters, whose nearest load lies closest to
the gate. The farthest is ``beam_clear``, whose nearest load lies 18.0 um
from the select. With these cells used, the north edge near the cluster lies
up to 22.4 um from the next unused spare of five types, which section 9.5
reports as the reach after the ECO.

A register that drives a port must be clocked near the mean arrival of the
port's registers (section 3), so the flop takes the clock leaf that already
clocks ``result_data`` registers within 15 um of it and lies nearest. The
flop joins chain 11 behind ``result_data[26]``, and ``result_data[25]`` takes
its scan input from the flop. The chain keeps its length plus one and its
polarity, because the new flop does not invert.

Only the changed nets lose their wires. Beside every shape of a clock net
that carries the tree's rule within 2 um of a changed net's route guide, a
ring of routing obstructions 0.004 um wide is drawn at the layer's spacing
plus 0.008 um from the shape (eco/rule_strips.py). A wire kept at the
layer's own spacing from such a strip lies at least the rule's spacing from
the clock wire, and no wire fits between strip and clock wire. A strip is cut
back where it would come within 0.040 um (M1 to M3) or 0.080 um (M4 to M7)
of any other shape. The router's own check is then run over the strips
(eco/strip_check.tcl), every strip named in a marker is taken out, because
the router would otherwise repair the clock wire beside it, and the check is
repeated until no marker names a strip. The changed nets are then routed in
the edited database with the router settings of release 1.1's stage and the
clock tree's rules taken off, as that stage takes them off, and the strips
are removed and the rules restored after the route (eco/metal_route.tcl).
Every neighbour of a changed net is thus a routed net that the router checks
by every layer rule.

The clock nets' wires and marks are then compared with the frozen
database's, and the changed nets' wires are measured against the rule's
spacing from every clock wire that carries the rule, which doubles the
layers' spacing (section 9.4). The ECO changes 16 nets, of which 6 are new,
and the GDS differs from release 1.1's on M1 to M6 and V1 to V5.

Release 1.2 routed the changed nets with the rules off and no strips, which
left 11 wire pieces at the layers' own spacing beside clock wires (runs 20
and 21). Two other routes were tried and are no longer part of the stage:
the rule on the changed nets, which moved 72 unedited nets (run 19), and a
scratch design with every other net held as special wires, which left five
M3 corner-spacing misses that the router does not check against special
wires (run 22, commit 92875f4). The strip route of release 1.2.1 keeps the
rule's spacing with every other wire unchanged (run 23).

10 Targets and their checks
===========================

Each target of the block is checked by the sign-off command or by one of the
project's own scripts, as listed below. The planned figures are estimates
until measured.

====================================== ======================== ===================== ==========================================
Target                                 Limit                    Planned figure        Checked by
====================================== ======================== ===================== ==========================================
setup at SS, 0.63 V, 100 C, 5% OCV     slack at least 0         550 ps deepest stage  ``signoff`` timing
hold at SS and FF                      slack at least 0                               ``signoff`` timing
clock uncertainty                      30 ps setup, 8 ps hold                         ``signoff`` timing
port budgets                           section 3                                      ``signoff`` timing
static IR drop                         3% per rail              2 mW per SRAM assumed ``signoff`` ir
signal and supply layers               M1 to M7                                       ``signoff`` routing
vector throughput                      at most 4 cycles         4 cycles              bench figure ``bench_vector_cycles``,
                                                                                      a locked goal
pass-through latency                   exactly 2 cycles         2 cycles              bench figure
                                                                                      ``bench_passthrough_latency``, a locked
                                                                                      goal
score latency                          at most 9 cycles         7 cycles              own unit bench of the score pipeline and
                                                                                      an RTL assertion
score stages S1 to S6                  within 140 ps at SS      107 ps after the tree own script on the final parasitics
datapath fanout after placement        at most 32 cell inputs   31 plus the scan load own script, through buffers and inverters
SLVT cells                             at most 35% of cells                           own script on the final netlist
scan chains, four-state reset,         as specified             17 chains             own scripts
outline and pins
spare cells                            each type within 15 um,  87 clusters, 1.6%     own script (floorplan check) on the
                                       1% to 2% of cell area                          placed and final database
release 1.2 ECO                        no cell added, removed,  6 spares, 16 nets     ``signoff`` frozen and goals of its own
                                       moved or resized, metal                        configuration, own GDS layer comparison
                                       and vias only                                  and base check
====================================== ======================== ===================== ==========================================

The bench measures ``bench_vector_cycles`` from the ports alone, as the slope
of hop time against the number of vectors n, with bursts returned whole and
without gaps between beats. The fit takes the hops whose n requests name the
first n words of their neighbor list, for every n from 1 to 32 (the case
throughput holds such hops), so that the returns bound each hop. A hop whose
last survivor lies late in the list waits on the 32-cycle scan instead, and
such hops are left out.

11 Repair margins
=================

The flow repairs setup and hold after the clock tree and after global route
with a slack margin, so that the slack which detailed routing and extraction
take still leaves the sign-off figures positive. The margins are derived from
the movement of the worst slack after the last repair in runs 06 to 08, listed
below. Run 07 is the sign-off of run 06's layout. Run 12 is the first run
with the margins that follow from them, and run 16 the first with the ECO
stage's hold repair.

====================== ================== ================== ================== ==================
Quantity               Runs 06 and 07     Run 08             Run 12             Run 16
====================== ================== ================== ================== ==================
setup margin, hold     0 ps, 10 ps        0 ps, 10 ps        10 ps, 12 ps       10 ps, 12 ps
setup after placement  n/a                +28.0 ps           +59.8 ps           +58.8 ps
setup after the tree   n/a                +2.7 ps            +11.7 ps           +20.7 ps
setup after glob. rt.  -0.01 ps           scan_en paths only +13.1 ps           +12.8 ps
setup at sign-off, SS  +11.8 ps           +2.1 ps            +14.0 ps           +12.8 ps
hold after glob. rt.   +9.3 ps            +9.7 ps            +12.0 ps           +11.8 ps
hold at sign-off, FF   +5.5 ps            +5.1 ps            +4.0 ps            +9.1 ps (ECO)
====================== ================== ================== ================== ==================

Setup after placement is read with ideal clocks, and the later figures with
propagated clocks. Routing and extraction took at most 0.6 ps of setup slack
and 4.6 ps of hold slack after the last repair in runs 06 to 08. The setup
margin is 10 ps, twice the largest loss seen on either check, because the
repairs time estimated parasitics. The hold margin is 12 ps, which covers the
4.6 ps that routing took and the 4 to 6 ps by which a block's hold reads worse
in flat timing at a top, so that about 6 ps would stand at the block's
sign-off. Most hold buffers sit on port paths (2,035 of 3,372 in run 08, from
the zero minimum input delay of every port budget), so the hold margin costs
mainly port buffers. The port budgets stay as section 3 gives them.

Run 12 kept the setup margin through routing, but detailed routing took 8.0 ps
of hold slack from one register-to-register path in the hop unit
(``g_new_id[1].id_copy[17]`` to ``g_slot[27].slot_id[17]``), so +4.0 ps stood
at FF, 2 ps less than this section aims at for flat timing at a top.

The routed-database ECO stage of ``make final`` therefore holds the aim. On
the extracted parasitics it repairs every hold endpoint at FF under 6 ps, and
aims the repair at 9 ps, because the new wires took up to 2 ps from the
repaired endpoints in run 15. It places hold buffers only in free sites with
every other cell locked, swaps a cell only for one of the same footprint
when setup needs it, and routes only the changed nets, so that a late repair
leaves the rest of the layout as it was. Run 15 took run 12's database from
+4.0 ps to +8.8 ps at FF with setup kept at +16.1 ps at SS, and run 16 stands
at +9.1 ps at FF and +12.8 ps at SS.

12 Known risks
==============

Three parts of the plan were known risks from the start: the weight register
and beat select that reach every lane, the 256-bit buffer read from four
macros, and the pass-through bus that shares M4 to M7 with the core's wiring.
The figures below come from the final database of run 12 and its extracted
parasitics, timed at SS with 5% OCV and the functional constraints, and for
hold also at FF. They are printed by ``make -f flow/flow.mk report-risks``
(scripts/report_risks.tcl). Loads are
counted through buffers and inverters, as the fanout script counts them. The
SRAM figures rest on the typical-only macro model and are therefore estimates.

12.1 Weight register and beat select
------------------------------------

The weight register is loaded as a shift chain, so each of its 1,536 flops
reaches at most 3 cell inputs. The beat select is held in 16 copies of each of
its four bits, one copy per lane pair, and each copy reaches at most 25 cell
inputs. The shift enable reaches the 32 weight clock gates, and the flow
split that net with one buffer. Every slew in these nets stays under the
320 ps limit, and every path through them keeps at least 147 ps of setup
slack. The figures of each net group are listed below.

=========================== ====== ======= ========= ========== ========== ===========
Net group                   Roots  Nets    Repeaters Most loads Worst slew Setup slack
                                           added     of a root
=========================== ====== ======= ========= ========== ========== ===========
weight register outputs     1,536  3,409   349       3          251.7 ps   +417.3 ps
beat select copies          64     170     42        25         256.4 ps   +224.9 ps
shift enable and write data 14     15      1         32         182.3 ps   +147.0 ps
=========================== ====== ======= ========= ========== ========== ===========

12.2 Buffer read
----------------

Each of the 256 read-data pins of the four vector SRAMs drives exactly one
capture register in the multiply array, with no logic in between, and no
other register. On the worst of these paths the clock reaches the macro
264.5 ps after its edge, the access takes 239.8 ps with the 10% derate of the
typical-only model, and the wire adds 29.1 ps. The data thus arrive 268.9 ps
after the SRAM clock, close to the planned 240 ps plus wire. The read stage
takes 329.3 ps of the period (the period less the slack), which is less than
half the period. The figures of the worst read path are listed below.

=================================== ===========
Quantity                            Run 12, SS
=================================== ===========
capture registers reached           256
clock arrival at the SRAM (rclk)    264.5 ps
SRAM clock to array register        268.9 ps
data arrival at the array register  533.4 ps
worst setup slack                   +608.2 ps
worst clock slew at rclk            124.7 ps
=================================== ===========

12.3 Pass-through bus and track use
-----------------------------------

The 576 pass-through flops stand in their two fences, 288 in each, and every
path of the bus meets setup at SS and hold at both corners. The smallest
margin is the hold of the input ports at FF. The worst slack of each part of
the bus is listed below.

=================== =========== ========== ==========
Path                Setup, SS   Hold, SS   Hold, FF
=================== =========== ========== ==========
pass_in to stage 1  +184.0 ps   +60.2 ps   +9.4 ps
stage 1 to stage 2  +447.5 ps   +177.8 ps  +88.4 ps
stage 2 to pass_out +219.3 ps   +87.7 ps   +43.5 ps
=================== =========== ========== ==========

The bus crosses the block in the band that the fences span, from y = 58.59 um
to 99.63 um over the whole core width. Track use in that band is the signal
wire in the band over its free track length. The free track length counts
every track of the layer in the band, less the parts under power straps or the
table SRAM's obstruction, each widened by the layer's spacing and half a wire
width. Bus wire belongs to the nets that touch a pass-through port or cell.
The peak is the worst of 20 columns, each about 10 um wide. Global routing
reported no overflow and detailed routing ended without a violation. The router
laid 23.7 mm of the bus wire in the band on M4 and 28.7 mm on M6, so M4 is
the busiest layer of the band and M6 the next. Both keep more than half of
their free track in every column. The routed wire of each layer is listed below.

===== ========== ====== ========== ========= ========= ====== ======
Layer Block wire Band   Free track Band wire Bus wire  Use    Peak
                 tracks in band    (signal)  in band
===== ========== ====== ========== ========= ========= ====== ======
M2    86.9 mm
M3    131.6 mm
M4    94.1 mm    855    164.6 mm   51.2 mm   23.7 mm   31.1%  47.8%
M5    18.0 mm    4,185  160.1 mm   10.8 mm   1.2 mm    6.7%   30.1%
M6    43.0 mm    641    109.6 mm   30.5 mm   28.7 mm   27.8%  44.9%
M7    1.1 mm     3,139  113.2 mm   0.9 mm    0.04 mm   0.8%   15.4%
===== ========== ====== ========== ========= ========= ====== ======
