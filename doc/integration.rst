.. ============================================================================
.. integration.rst: integration notes for the isiro-vse hard macro
.. ============================================================================

===============================
isiro-vse integration notes
===============================

1 Design
========

isiro-vse is one flat ASAP7 hard macro of 203.04 x 101.52 um with the top
module ``isiro_vse``. The accelerator carries eight of them, and each one owns
one LPDDR5X-8533 x32 channel through its memory controller. All eight are
instances of the same macro. The controller sits beside the south edge, and the
host's streams and the register ring reach the north edge.

The host interface's 288-bit query and result distribution bus reaches the
four engines east of this one through the block. It enters at ``pass_in`` on
the west edge and leaves at ``pass_out`` on the east edge exactly two ``clk``
cycles later. The ``pass_in`` and ``pass_out`` pins lie at equal heights on the
two side edges, so engines placed side by side connect straight across. Both
pass-through stages are fenced within 10 um of their edge. An instance whose
pass-through carries nothing must still have ``pass_in`` driven, for example
tied low.

The block uses the metal layers M1 to M7 only. Its supply pins are M7 straps,
and M8 and M9 belong to the chip. The figures of the views, the spare cells,
the scan chains and the list of section 13 come from run 16, the layout of
release 1.1. The other figures come from run 12, the layout of release 1.0,
and each names its run. The two layouts share the netlist, the floorplan and
the power grid and differ by the spare cells and the ECO stage's three
buffers. Their setup slacks lie within 2 ps and their power within 0.1 mW of
each other, while the hold at FF rose from +4.0 to +9.1 ps
(runs/16_release.rst).

2 Hand-off views
================

2.1 Views
---------

The views below are written by ``make views`` from the final database into
build/views. Each is listed with the way it was made.

=========================== ============================================= ===========================================
File                        View                                          Made by
=========================== ============================================= ===========================================
isiro_vse.gds               layout, for chip assembly, DRC and LVS        the flow's merged GDS, copied
isiro_vse.lef               abstract for floorplan and routing            ``write_abstract_lef`` on the final database
isiro_vse_SS_max.lib        timing at SS, 0.63 V, 100 C, late analysis    ``write_timing_model``, set to flat timing
                                                                          with derates (section 2.3)
isiro_vse_SS_min.lib        timing at SS, 0.63 V, 100 C, early analysis   as above
isiro_vse_FF_max.lib        timing at FF, 0.77 V, 0 C, late analysis      as above
isiro_vse_FF_min.lib        timing at FF, 0.77 V, 0 C, early analysis     as above
isiro_vse.v                 netlist without supply pins                   ``write_verilog``
isiro_vse_pg.v              netlist with supply pins                      ``write_verilog -include_pwr_gnd``
isiro_vse_SS.spef           parasitics at maximum RC, for the SS netlist  the flow's extraction
isiro_vse_FF.spef           parasitics at minimum RC, for the FF netlist  the flow's extraction
isiro_vse_MODE_CORNER.sdc   constraints of ``func`` and ``shift`` at SS   the mode's SDC read on the final database,
                            and FF                                        written back by the timer
=========================== ============================================= ===========================================

The recipe takes about seven minutes at two threads and fails when any view is
missing or empty. It reads the database, GDS and SPEF of the folder that
``VIEWS_SOURCE`` names, which by default is the folder of the routed-database
ECO stage of ``make final``. That stage copies the base flow's files when
nothing is over a target. The LEF and the four Liberty views are also
committed in views/, and sign-off holds them equal to the ones that a rebuild
writes. Their writers are deterministic, so an unchanged database gives the
same files. ``make -f flow/views.mk views-update`` copies a new set into
views/.

2.2 Layout and abstract
-----------------------

The SRAM macros are empty cells in the GDS, because the kit's fakeram and
fakeregfile macros have no layout. The chip's GDS merge must fill them in where
real memories exist. The block's DRC and LVS were judged with them empty.

The LEF holds the outline, each signal pin on its layer at the die edge, the
supply pins on M7 and one obstruction over the whole outline on each of M1 to
M7 (and on the threshold-voltage implant layers). The chip router therefore
uses only M8 and M9 over the block. ``clk`` and ``ring_clk`` are marked as
clock pins. The abstract carries no antenna figures.

2.3 Timing views
----------------

Each corner has two Liberty views, one for late (max) and one for early (min)
analysis. They hold the same pins, arcs and checks and differ only in their
clock-to-output tables. The chip's timing must read them as a pair, in OpenSTA
for example as below.

.. code-block:: tcl

   read_liberty -max isiro_vse_SS_max.lib
   read_liberty -min isiro_vse_SS_min.lib

Both views start from one model that ``write_timing_model`` writes in an
openroad session that holds only its own corner, because with two corners
loaded the fast view gets the slow corner's clock-to-output delays. The
session reads the final database and its SPEF and a constraint set of its own,
with the functional clocks, ``scan_en`` left free, no check on the
asynchronous resets and the sign-off derates. No port has a driving cell,
whose delay would enter every arc. Each input instead takes the slew that a
``BUFx4_ASAP7_75t_L`` gives it at that corner, which a session before it
measures.

The writer drops every derate and gives each output its latest path only. A
further session therefore times the ports flat on the same database, with the
same constraints and slews, and ``make views`` writes the result into the
model's tables as listed below.

=================== ===========================================================
Arc                 Value in the views
=================== ===========================================================
Setup and hold      the largest margin over the pin's endpoints with the
checks              sign-off derates (5% OCV, 10% on the SRAMs), in both views
Clock-to-output,    the writer's table, moved so that at the pin's own load it
max view            gives the latest flat arrival with the derates, divided
                    by 1.05
Clock-to-output,    the same table, moved to the earliest flat arrival with
min view            the derates, divided by 0.95
Clock insertion     the writer's, without derates
=================== ===========================================================

The clock-to-output arcs are divided by the derate because the chip's timing
applies its own 5% OCV to them as to any cell's arc. The checks already carry
the block's derates and must not be derated again. The step stops when an arc
of the model has no flat figure or the reverse, when a derated margin lies
below the writer's own, or when the writer's clock-to-output differs from flat
timing without derates by more than 1 ps.

A view holds for each input its setup and hold checks against each clock that
captures it, for each output its clock-to-output delay and slew as tables over
1.44 to 92.16 fF of load, and the minimum and maximum clock insertion delay of
``clk`` and ``ring_clk``. The pin capacitances are those of the block's own
nets. The checks do not depend on the input slew. Because ``scan_en`` is free,
one pair serves both modes, and its checks do not depend on the clock period.
The cell area is the outline's, 20,612.62 um2, and ``VDD`` and ``VSS`` are
supply pins. Pins with no arc are the two resets, the constant outputs
(``axi_araddr[6:0]``, ``axi_arlen``, ``result_data[31:27]``) and
``axi_rresp[0]``, which nothing reads.

2.4 Netlist, parasitics and constraints
---------------------------------------

The netlists hold every cell with a logic function, the 17 scan chains
included. Taps, fillers and decaps have only supply pins and are in the GDS
alone. ASAP7 has one set of extraction rules, so the SS and FF parasitics are
the same extraction, written under both names so that the chip's scripts read
them by corner.

The SDC files hold each sign-off mode as the timer reads it at each corner.
Times are in ps. The port budgets count from the mean clock arrival at the
block's registers, which the mode SDC measures when it is read. The written
files therefore name the register that lies nearest the mean at that corner as
the reference pin of every port delay, so the SS and FF files differ.

3 Pins
======

The signal pins lie on the edges below, listed with their layer, count and
span along the edge. Within each group the pins run in the order given, west
to east on the north and south edges and south to north on the side edges.

================= ====== ===== ===== ================ =========================================================
Group             Edge   Layer Pins  Span (um)        Order
================= ====== ===== ===== ================ =========================================================
AXI control       south  M5    67    2.32 to 46.43    ``axi_arid``, ``axi_araddr``, ``axi_arlen``,
                                                      ``axi_arvalid``, ``axi_arready``, ``axi_rid``,
                                                      ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``,
                                                      ``axi_rready``, each bus from bit 0
AXI read data     south  M5    256   50.94 to 152.08  ``axi_rdata[0]`` to ``[255]``, about 0.4 um apart
Query stream      north  M5    67    24.68 to 64.67   ``query_data[0]`` to ``[63]``, ``query_valid``,
                                                      ``query_ready``, ``query_last``
Scan              north  M5    35    69.42 to 95.05   ``scan_en``, ``scan_in[0]`` to ``[16]``,
                                                      ``scan_out[0]`` to ``[16]``
Core clock, reset north  M5    2     100.52 to 102.54 ``clk``, ``rst_n``
Ring              north  M5    20    108.11 to 127.40 ``ring_clk``, ``ring_rst_n``, ``ring_in_data``,
                                                      ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``
Result stream     north  M5    67    134.36 to 182.36 ``result_data[0]`` to ``[63]``, ``result_valid``,
                                                      ``result_ready``, ``result_last``
Pass in           west   M6    288   60.752 to 97.488 ``pass_in[0]`` to ``[287]``, 0.128 um apart
Pass out          east   M6    288   60.752 to 97.488 ``pass_out[0]`` to ``[287]``, 0.128 um apart
================= ====== ===== ===== ================ =========================================================

The north and south pins are 0.024 x 0.192 um rectangles on the M5 tracks
(offset 0.012 um, pitch 0.048 um). The side pins are 0.192 x 0.032 um on M6,
and ``pass_in[i]`` and ``pass_out[i]`` both lie at y = 60.752 + 0.128 i um.
Every port that switches meets a buffer inside the block, as sign-off
requires.

4 Clocks, resets and power-up
=============================

4.1 Clocks
----------

The block takes two clocks, which are asynchronous to each other.

=========== ========== =================================================
Port        Frequency  Use
=========== ========== =================================================
clk         1.067 GHz  core, AXI, streams and pass-through
ring_clk    250 MHz    register ring
=========== ========== =================================================

The clock insertion delays at the two clock pins are listed below for run 12.
The minimum and maximum are those of the Liberty views, for a rising edge at
the pin with the slew of section 2.3 and without derates. The mean is the
mean arrival at the registers as the sign-off constraints measure it, with a
``BUFx4_ASAP7_75t_L`` driving the pin and 5% OCV, so it includes the driver's
own delay. The port budgets count from it.

========== ====== ============= ============= ================
Clock      Corner Minimum (ps)  Maximum (ps)  Mean at the
                                              registers (ps)
========== ====== ============= ============= ================
clk        SS     210.4         301.5         269.5
clk        FF     123.5         181.5         159.1
ring_clk   SS     110.2         123.0         128.2
ring_clk   FF     67.4          75.7          76.4
========== ====== ============= ============= ================

The chip's clock skew between neighboring engines counts against the outside
share of the pass-through budget (470 ps).

4.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each is
synchronized by two flops inside the block in its own domain. The clock must
run while the reset is asserted, and the reset must be held low for at least
four cycles of its own clock (3.75 ns for ``rst_n`` and 16 ns for
``ring_rst_n``). The synchronized reset is asserted from the second rising
edge after the reset falls, and the flops that it resets take their reset
values at the third. The logic leaves reset on the second rising edge after
the reset rises.
The pass-through stages have no reset and keep running through either reset.
The path from each reset pin to its first synchronizer stage takes at most
87.8 ps (``rst_n``) and 95.2 ps (``ring_rst_n``) at SS with 5% OCV in run 12,
including that flop's setup time.

4.3 Power-up
------------

The block is brought up in the order below.

1. The supplies are brought up with both resets held low.
2. ``clk`` and ``ring_clk`` are started, and both resets stay low for at least
   four cycles of their own clock.
3. The resets are released, in either order. Until the ring registers hold
   their reset values, the core keeps ``query_ready`` low, whichever reset is
   released first.
4. After ``rst_n`` is released the core clears both visited bitmaps in 256
   ``clk`` cycles. A frame may load meanwhile, and its search waits.
5. The host writes the scale and offset table (one ``TABLE_INDEX`` write and
   128 ``TABLE_DATA`` writes) and the configuration registers over the ring,
   and then sets ``CONTROL.ENABLE``.
6. The engine accepts query frames.

After a later ring reset alone, ``CONTROL.ENABLE`` must be written again. A
core reset alone keeps the table. The effect of each reset is given in the
interface specification, section 7.

4.4 Clock tree spacing rule
---------------------------

The root net and upper levels of each clock tree, 274 nets, carry a
non-default rule that keeps each layer's width and doubles its spacing
(specification section 9.4). The rule is stored with the nets in the
database and the DEF, so a router that later edits them, in the block or in
the chip, holds their wires to it. Release 1.1's wires do not keep it
everywhere. The table below gives the approaches under the rule's spacing in
run 21's rebuild of release 1.1's final database, whose DEF equals release
1.1's by the base check, as measured by ``make -f eco/eco.mk
clock-rule-report``. An approach is one clock wire shape closer than the
rule's spacing to one object, which is a supply net's rails and vias, a cell
pin, a cell's obstructions or another net's wires. Gaps are measured edge to
edge, and corner to corner along the diagonal.

=========================================== ===== ===== ===== ===== ============
Object beside the clock wire                M1    M2    M3    All   Closest (um)
=========================================== ===== ===== ===== ===== ============
VDD and VSS rails and their vias            400   871   0     1,271 0.0250
VDD via stack patch                         0     0     1     1     0.0358
obstructions of the driving clock gate      32    0     0     32    0.0193
obstructions of the driving clock buffer    28    0     0     28    0.0280
obstructions of three flops and an OA222    1     3     0     4     0.0180
open output pin of a spare flop             1     0     0     1     0.0350
signal wires                                0     205   0     205   0.0180
clock wires without the rule                0     25    0     25    0.0180
all                                         462   1,104 1     1,567 0.0180
=========================================== ===== ===== ===== ===== ============

The approaches lie on 249 of the 274 nets, none on M4 to M7, and no two nets
with the rule come closer than its spacing. Every approach keeps the layer's
own spacing (0.018 um on M1 to M3), and the extracted parasitics and every
timing figure of the block include these wires as they are. A router that reads the rule reports them as violations,
as the block's own router did on an earlier database of the same flow (run
15, 452 markers beside VDD, VSS and clock gates). Release 1.2 changes none
of the clock wires, and section 14 gives the approaches of its changed nets.

5 Port timing
=============

5.1 Budgets
-----------

The port budgets of the functional mode are listed below by group. A budget is
an input or output delay counted from the mean clock arrival at the block's
registers (section 4.1). An AXI input at SS must therefore reach its pin
375 ps after the mean arrival, which is 644.5 ps after the clock edge enters
the driver of ``clk``. The scan ports have 40% of the period in each mode, so
4.0 ns in ``shift``.

==================== ===== ======== ==== ====== ===========
Group                Edge  Clock    Pins Budget Left inside
==================== ===== ======== ==== ====== ===========
AXI4 AR channel      south clk      56   375 ps 532.5 ps
AXI4 R channel       south clk      267  375 ps 532.5 ps
Query stream         north clk      67   515 ps 392.5 ps
Result stream        north clk      67   515 ps 392.5 ps
Ring                 north ring_clk 18   1.6 ns 2.37 ns
Scan, chains 0 to 15 north clk      33   375 ps 532.5 ps
Scan, chain 16       north ring_clk 2    1.6 ns 2.37 ns
Pass-through in      west  clk      288  470 ps 437.5 ps
Pass-through out     east  clk      288  470 ps 437.5 ps
==================== ===== ======== ==== ====== ===========

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output
with 5 fF of load. The time left inside is the period less the budget and the
30 ps setup uncertainty.

Every minimum input and output delay is zero. Hold at an input is therefore
met for data that change no earlier than the mean clock arrival, and in run 12
the hold repair placed 2,523 of the block's 3,903 hold buffers on port paths
for it (1,322 behind ``pass_in`` and 920 behind ``axi_rdata``). Data that
change earlier at a pin take that time from the hold slack inside the block.

5.2 Read-back of the views
--------------------------

The LEF and Liberty views were read back as a chip would read them.
``make -f flow/views.mk views-readback`` places the macro in a wrapper top
whose ports connect straight to its pins and times it at each corner with the
max view for late and the min view for early analysis. It times the final
database of run 16 flat with its SPEF under the same constraints. These are
the functional clocks and budgets with ``scan_en`` free, a
``BUFx4_ASAP7_75t_L`` at every input and 5 fF at every output, with the
budgets counted from the clock edge at the clock pin. The input arrivals and
the output required times are then equal in both, and the difference in slack
at each port is what the views carry differently from the layout.

The tables give the range of that difference over each group of ports, as the
views' slack less the flat slack. A positive figure means that the views are
optimistic and a negative one that they are pessimistic. The first table takes
the sign-off derates as the chip's own timing would, with 5% OCV on every
cell, the block's arcs included, and 10% on the SRAMs. The read-back fails
when a port is optimistic there by more than 7 ps. That bar, not the lower
figures measured below, is what the views guarantee. It lies above the
6.2 ps that the block's longest input wire read in run 12, so that a later
build whose pin wires differ a little still passes, and the chip's hold
margin at the block's pins must cover the 7 ps.

=========== ===== =============== =============== =============== ===============
Group       Ports SS setup (ps)   SS hold (ps)    FF setup (ps)   FF hold (ps)
=========== ===== =============== =============== =============== ===============
AXI in      266   +0.2 to +4.1    -3.7 to -0.3    +0.3 to +3.2    -3.3 to -0.7
AXI out     41    -3.6 to +1.9    -1.4 to +3.9    -3.1 to +4.2    -4.0 to +2.9
Streams in  67    +2.9 to +4.1    -3.7 to -2.9    +2.2 to +3.2    -3.3 to -2.6
Streams out 62    -3.7 to -2.9    +3.2 to +4.0    -3.2 to -2.5    +2.3 to +3.1
Pass in     288   +3.5 to +4.0    -3.6 to -3.2    +2.8 to +3.1    -3.2 to -2.8
Pass out    288   -3.5 to -2.7    +3.0 to +3.8    -3.0 to -2.4    +2.2 to +2.8
Scan in     17    +0.7 to +4.9    -3.9 to -0.5    +0.6 to +3.2    -3.2 to -0.3
Scan out    16    -3.9 to -3.5    +3.7 to +4.1    -3.1 to -2.8    +2.7 to +3.0
Ring in     10    -5.0 to +4.9    -5.1 to +3.7    -2.5 to +3.3    -3.4 to +1.8
Ring out    10    -5.0 to -3.0    +3.4 to +4.7    -3.2 to -1.2    +1.2 to +3.0
=========== ===== =============== =============== =============== ===============

The differences come from the pin capacitance, which the chip's timing treats
as one lumped load where the layout has a resistive wire. With the derates no
port is optimistic by more than 4.9 ps (``ring_in_data[1]``, setup at SS), and
the most pessimistic is 5.1 ps at the same pin for hold. In run 12, whose
views were read back the same way while the steps were written,
``ring_in_data[7]``, the block's longest input wire (17.0 fF), was 6.2 ps
optimistic for hold at SS.

Without derates the outputs read as with them, but the inputs keep the
block's derates that their checks carry, as the second table shows.

=========== ===== =============== =============== =============== ===============
Group       Ports SS setup (ps)   SS hold (ps)    FF setup (ps)   FF hold (ps)
=========== ===== =============== =============== =============== ===============
AXI in      266   -30.8 to -12.8  -24.3 to -18.7  -17.3 to -6.3   -14.6 to -11.5
AXI out     41    -3.4 to +1.8    -1.5 to +4.1    -2.9 to +4.0    -4.2 to +3.1
Streams in  67    -24.7 to -15.2  -24.4 to -21.2  -14.6 to -7.6   -15.4 to -13.1
Streams out 62    -3.5 to -2.7    +3.4 to +4.2    -3.0 to -2.3    +2.5 to +3.2
Pass in     288   -18.6 to -16.1  -26.5 to -23.2  -9.4 to -8.1    -15.9 to -14.5
Pass out    288   -3.4 to -2.5    +3.2 to +4.0    -2.9 to -2.3    +2.3 to +3.0
Scan in     17    -17.6 to -12.8  -32.1 to -16.2  -9.6 to -6.6    -19.8 to -9.5
Scan out    16    -3.7 to -3.3    +3.9 to +4.3    -2.9 to -2.6    +2.9 to +3.1
Ring in     10    -34.3 to -4.6   -19.0 to -6.6   -19.3 to -2.3   -11.6 to -4.7
Ring out    10    -4.7 to -2.9    +3.6 to +4.9    -3.1 to -1.2    +1.2 to +3.2
=========== ===== =============== =============== =============== ===============

A chip that times the views without OCV is therefore pessimistic at the
block's inputs, by up to 34.3 ps at SS and 19.8 ps at FF. The scan input group covers ``scan_en`` and
``scan_in[15:0]``, and the ring groups include ``scan_in[16]`` and
``scan_out[16]``.

5.3 What the views do not carry
-------------------------------

The timing views leave out the items below. The chip's timing with the views
must keep the margins named here, and the chip is signed off flat with the
netlist and the SPEF.

- Derates other than the sign-off ones. The checks carry the block's 5% OCV
  and the SRAMs' 10%, and the clock-to-output arcs are set for the chip's own
  5% (section 2.3). With a larger derate at the chip the checks stay at 5%,
  and the chip must keep the difference as margin at the block's inputs.
- The resistive pin wires. The views treat each pin's wire as a lumped load,
  so they can be optimistic by up to the 7 ps bar of section 5.2, which the
  chip's hold margin at the block's pins must cover.
- The crossings between ``clk`` and ``ring_clk``. They lie inside the block,
  and the views hold no arc from one clock to the other. The chip must treat
  the two clocks as asynchronous. ``scan_en`` carries checks against both.
- The asynchronous resets. Their pins carry no arc, and the one-cycle bound of
  the sign-off constraints covers only the wire inside (section 4.2).
- The clock-gate checks. The enables of the block's clock gates are inside,
  and only ``scan_en`` reaches them from a port, through the checks that its
  pin carries.
- Input slew. The checks hold for the slews of section 2.3. A weaker driver at
  a pin than a ``BUFx4_ASAP7_75t_L`` lengthens the first stage inside, which
  the views do not show.
- Power. The views carry no power figures (section 9).

6 Memory controller
===================

The block has an AR and an R channel only. Every request is a 128-byte read
of four 32-byte beats, aligned to 128 bytes, with IDs 0 to 32. The
controller must meet these rules:

- Each burst is returned whole, with no beats of another burst between its
  beats (read interleaving depth 1). Interleaved bursts are still handled
  correctly, but a hop of n vectors with beats returned round-robin then takes
  at most 3n + 1 cycles longer than with whole bursts, and the throughput of
  one vector every 4 cycles is lost.
- Only IDs that were requested are returned.
- ``axi_rlast`` is set on the fourth beat of each burst.
- ``axi_rready`` is high whenever the core is out of reset, so the controller
  never waits for the engine on the R channel.
- The controller is reset with the engine, with the engine's ``rst_n`` as its
  ARESETn. No outstanding read may survive a core reset.
- ``axi_arvalid`` can stay high for up to three ``clk`` edges after ``rst_n``
  falls. The controller, being in reset, ignores the AR channel then, and
  ``axi_arvalid`` is low at the first edge after ARESETn rises.

The AR signals that are not ports must be tied at the controller to the
values below.

=========== ========== ==============================
Signal      Value      Meaning
=========== ========== ==============================
ARSIZE      3'b101     32 bytes a beat
ARBURST     2'b01      INCR
ARLOCK      0          normal access
ARCACHE     4'b0000
ARPROT      3'b000
ARQOS       4'b0000
ARREGION    4'b0000
=========== ========== ==============================

The block issues no writes. The controller's write address and write data
valid inputs from this port must be tied low, and its write response ready
input high.

7 Query and result streams
==========================

Both streams are 64-bit valid/ready ports on ``clk``. A query frame is 32
beats with ``query_last`` on the last, and a result stream is 16 beats with
``result_last`` on the last. The stream partners must be reset with
``rst_n``, because a core reset aborts the query and drops any half frame or
half result stream. ``query_ready`` is low from the second rising ``clk`` edge
after ``rst_n`` falls, and ``result_valid`` from the third.

8 Register ring
===============

The ring is an 8-bit daisy chain on ``ring_clk`` with no back-pressure. The
host's ring output drives ``ring_in_data`` and ``ring_in_valid`` of the first
engine, each engine's ring outputs drive the inputs of the next, and the ring
outputs of the last engine return to the host. Each engine forwards every
byte one ring cycle later. The host and all engines run the ring on one
``ring_clk``, and each link is a ``ring_clk`` path with budgets of 1.6 ns at
both ends.

The host sends hop count k to reach the engine k places downstream of its ring
output, so 0 addresses the first engine and 7 the last. The target forwards
the packet with hop count 0xFF, and every later engine passes 0xFF on
unchanged. A packet that returns with hop count 0xFF was executed, and its
status byte gives the outcome. A packet that reached no engine returns with
status 0x00 and its hop count reduced by 8. Packets must be separated by at
least one idle cycle (``ring_in_valid`` low), because a node starts a frame
only after an idle cycle.

After a ring reset a node drops incoming bytes until, after it has left
reset, it has seen one idle cycle. A packet that starts during the reset, or
after it but before that idle cycle, is dropped whole and does not return to
the host. A packet cut by a reset returns as a short frame. No engine at or
after the resetting node has executed it, but a target before that node may
have, since a node executes a packet at its seventh byte and forwards it. The
host therefore reads back what the packet changes (``TABLE_INDEX`` for a
``TABLE_DATA`` write) before it sends the packet again. The ring registers
return to their reset values, so ``CONTROL.ENABLE`` must be written again
before the engine accepts a query.

The target engine writes one of the status codes below.

====== ============ ==============================================================
Code   Name         Meaning
====== ============ ==============================================================
0x01   OK           the read or write was done
0x02   BUSY         table write refused while the previous one is pending
0x03   REFUSED      table write refused while the core is in reset
0x04   BAD_ADDRESS  no register at this address, nothing written, read data 0
====== ============ ==============================================================

A refused write changes nothing and must be sent again. When
``STATUS.WRITE_LOST`` is set, a core reset met a pending table write, and the
host must write that row again. The ring domain learns of a core reset
through a synchronizer, so a table write executed up to six ring cycles after
``rst_n`` falls can get OK and then set ``STATUS.WRITE_LOST`` (interface
specification, section 5.4).

9 Scan
======

The block has 17 scan chains of ASAP7 SDFH flops, stitched into the hand-off
netlist. They are listed below as stitched in run 16. SDFH has only an
inverting output, so every link inverts, and a chain inverts as a whole when
it holds an odd number of flops.

========================= ========== ============== ================
Chains                    Clock      Flops each     Chain output
========================= ========== ============== ================
0, 4, 8, 12               clk        596            not inverted
1 to 15 except 4, 8, 12   clk        597            inverted
16                        ring_clk   345            inverted
========================= ========== ============== ================

In release 1.2 chain 11 holds 598 flops, the new ``result_data[27]`` among
them, and its output keeps its polarity (section 13).

The scan ports are listed below.

=============== ====== ===== ==========================================
Port            Dir    Width Use
=============== ====== ===== ==========================================
scan_en         in     1     shift enable, low in functional mode
scan_in         in     17    chain inputs, chain 16 on ``ring_clk``
scan_out        out    17    chain outputs, chain 16 on ``ring_clk``
=============== ====== ===== ==========================================

The block is timed in two modes. In ``func`` the clocks run at full rate with
``scan_en`` low. In ``shift`` both clocks run at 100 MHz with ``scan_en``
high, so a load of the longest chain takes 597 cycles (5.97 us). The clock
gates' test enable is ``scan_en``, so every gated flop is clocked in shift.
All 17 chains shift in simulation of the final netlist of run 16, and a load,
capture and unload of 8 random states through every chain matched the RTL
bit by bit (verification record, section 4). No ATPG has been run, so no
pattern set and no fault coverage exist.

10 Power grid
=============

The block's supply pins are its 38 M7 straps, which run north to south over
the core from y = 1.071 um to y = 100.449 um. Each is 0.544 um wide, and the
straps of each rail lie 10.8 um apart. Their centres are listed below for
k = 0 to 18.

===== ==================== ========================
Rail  M7 strap centres     Assumed M8 strap centres
===== ==================== ========================
VDD   x = 3.752 + 10.8 k   y = 5.76, 25.76, 45.76,
                           65.76, 85.76
VSS   x = 3.080 + 10.8 k   y = 15.76, 35.76, 55.76,
                           75.76, 95.76
===== ==================== ========================

The chip's M8 straps run east to west across the block and must land on the
M7 pins with vias at their crossings, at least every 20 um for each rail. The
block's static IR drop is judged with a source at each crossing of the
assumed M8 straps above, 95 for each rail, and was 1.82% (12.8 mV) on VSS and
1.35% (9.43 mV) on VDD in run 12, against 3%. A wider pitch invalidates that
figure. The block's share of the drop is counted from the crossings, and the
chip's own drop above them adds to it.

11 Power
========

The block's power on the bench's sustained workload is listed below, from the
sign-off power check of run 12 at TT, with the activity of the workload run
simulated without cell delays. Glitch power is therefore left out.

======================== ============
Part                     Power (mW)
======================== ============
clock tree               5.74
registers                7.27
combinational logic      6.91
SRAM macros, estimate    46.55
Total                    66.47
======================== ============

The SRAM figure is an estimate, because the macros have typical-only Liberty
views at 0.7 V and 25 C. It is made of two parts, listed below. The Liberty
views charge a fixed 1.345 pJ to every edge of each clock pin, whatever the
macro does, which is 2.87 mW per clock pin at 1.067 GHz, and each macro adds
0.129 mW of leakage. The sign-off limits then add to each macro the 2 mW that
the specification assumes.

==================== ===== ============ ============== ============== ===========
Macro                Count Clock pins   From Liberty,  Assumed, each  All (mW)
                           each         each (mW)      (mW)
==================== ===== ============ ============== ============== ===========
fakeram7_256x32      1     1            3.00           2.0            5.00
fakeram_256x64       2     1            3.00           2.0            10.00
fakeregfile_128x64   4     2            5.89           2.0            31.56
Total                7                                                46.55
==================== ===== ============ ============== ============== ===========

The power grid was sized for the specification's 2 mW for each macro (14 mW
for the seven). The IR check of run 12 took each macro's figure from the table
above, 46.55 mW for the seven, so the drop of section 10 was judged with more
SRAM current than the grid was sized for. Real memories will replace both
figures. The block's power must be taken from the netlist and SPEF with the
chip's own activity, because the timing views carry none.

12 Spare cells
==============

The block carries 87 clusters of spare cells for functional fixes made in
metal alone (specification section 9.5). They stand on a staggered grid over
the core, rows about 12.4 um apart and clusters about 22.3 um apart in a row,
outside the SRAMs with their 2 um halos and outside the pass-through fences.
Every free point of the core lies within 15 um (Manhattan) of each spare
type. Each cluster holds the LVT cells below.

=========== =============================== ===========
Type        Cell                            Per cluster
=========== =============================== ===========
inv         ``INVx2_ASAP7_75t_L``           2
buf         ``BUFx2_ASAP7_75t_L``           1
nand2       ``NAND2x2_ASAP7_75t_L``         1
nor2        ``NOR2x2_ASAP7_75t_L``          1
aoi21       ``AOI21x1_ASAP7_75t_L``         1
oai21       ``OAI21x1_ASAP7_75t_L``         1
aoi22       ``AOI22x1_ASAP7_75t_L``         1
oai22       ``OAI22x1_ASAP7_75t_L``         1
ao22        ``AO22x2_ASAP7_75t_L``          1
dff         ``DFFHQNx2_ASAP7_75t_L``        1
tielo       ``TIELOx1_ASAP7_75t_L``         2
=========== =============================== ===========

The instances are named ``spare_<cluster>_<type>_<n>``, for example
``spare_r4c4_nand2_0``, and their tie nets ``spare_<cluster>_low_<n>``. The
cluster name gives its grid row and column (``r4c4``), and ``g0`` is a cluster
added in the channel between the bitmap SRAMs. The places are those of the
final DEF and database.

Every input, the flop's clock included, is held low by one of the cluster's
two tie cells, and every output is open. The spares and their tie nets are
``dont_touch``, and no spare flop lies on a scan chain. A fix is made as
below.

1. Pick the nearest cluster with the types the fix needs. A 2:1 mux is the
   AO22 with one of the cluster's inverters on the select.
2. Clear ``dont_touch`` on the spare and on its tie net, because the database
   refuses to disconnect a pin of a ``dont_touch`` net.
3. Move the spare's inputs from the tie net to the fix's nets, and connect its
   output. A spare flop's clock pin goes to the nearest leaf net of the clock
   tree (``clkbuf_leaf_*``), and the clock skew of that leaf must be checked.
4. Route the changed nets only and time the block flat again.

A spare used at 15 um drives up to 30 um of wire, which adds about 4.5 ps of
wire delay and 13 to 16 ps of cell delay for an x2 cell at SS. A fix on a
path with less than about 25 ps of slack takes an x2 spare or the nearest
cluster.

13 Release 1.2
==============

Release 1.2 adds result bit 27, the rejected flag (interface section 4.5),
to release 1.1 as a metal-only ECO (specification section 9.6). The GDS of
release 1.2 differs from release 1.1's on 11 masks, M1 to M6 and V1 to V5
(runs 20, 21 and 23, a comparison of the two GDS files layer by layer). M7, the base
layers and the fill are unchanged. No cell was added, removed, moved or
resized, and the ports, pins and outline are those of release 1.1, so the
LEF of release 1.2 equals release 1.1's. The timing views of release 1.2 are
in views/eco and differ from release 1.1's at the port ``result_data[27]``,
which now switches.

The ECO used six cells of cluster ``r8c7`` near the port. The other 1,125
spares stay as section 12 describes them. Near the used cluster, the north
edge around (157.6, 99.6) now lies up to 22.4 um from the next unused buffer,
NOR2, AOI22, OAI22 and flop, against 15 um elsewhere, so a later fix there
takes a longer wire. After a metal ECO this reach is a reported figure for
planning the next fix, not a limit (specification section 9.5). The new flop
lies on chain 11, which holds 598 flops in release 1.2 (section 9), after
``result_data[26]``, and it passes the scan data without inversion, so the
chain output keeps its polarity.

14 Items not signed off
=======================

Release 1.1 is signed off. The sign-off of run 16 passed every check that
applies to an ASAP7 block, and run 17 repeated it from the release's own
commit. Release 1.2 passed its own sign-off in one clean build of its commit that
rebuilt release 1.1 and signed off both (run 21), with two of its own
checks open (clock rule spacing and spare reach). Release 1.2.1 closes both:
one clean build of its commit rebuilt release 1.1 and signed off both
configurations with every own check passing (run 24). The items below
lie outside the sign-off or rest on estimates, and the chip must allow for
them.

- SRAM models. The kit's SRAM macros have typical-only Liberty views, so every
  figure that rests on them is an estimate. These are the timing of the paths
  through the macros, which sign-off derates by 10%, the SRAM power of
  section 11 and the IR drop of section 10, which takes that power. Real
  memories will replace them.
- Hold in flat timing. The worst hold slack is +9.1 ps at FF, on one
  register-to-register path in the hop unit
  (``u_hop_unit/g_new_id[0].id_copy[22]`` to
  ``u_hop_unit/g_slot[2].slot_id[22]``). The specification (section 11) aims
  at about 6 ps at the block's sign-off, because a block's hold reads 4 to
  6 ps worse in flat timing at a top. The path lies inside the block and the
  views do not carry it, so the chip's flat hold check with the netlist and
  SPEF must cover it.
- Timing views. The LEF and Liberty views leave out the items of section 5.3,
  and the chip's timing with the views must keep the margins given there.
- SRAM layout. The GDS leaves the seven SRAM macros empty, as the kit gives
  them (section 2.2). The chip's GDS merge must fill them in where real
  memories exist.
- LVS. ASAP7 has no LVS deck. The block's LVS traced the metal and vias of
  the GDS to the cells' pins and found no open or short on any of its
  nets, but it extracted no device, and it took the SRAM macros as their LEF
  pins.
- DRC. The kit has no sign-off deck. The sign-off DRC ran the flow's KLayout
  deck on 47 of the die's 231 windows, its rule for a die of this size, and
  found no violation. It counts apart, and does not judge, 20,069 markers in
  16 rules that the kit's stock blocks break too. The chip's own DRC must
  cover the whole block.
- Antennas. The kit has no antenna rules. No antenna check was run, and the
  abstract carries no antenna figures.
- Equivalence. The final netlist was proved equal to the synthesized one with
  ``scan_en`` low only. The scan paths are covered by the shift simulation of
  every chain and by a load, capture and unload simulation of the final
  netlist against the RTL (section 9).
- Test patterns. No ATPG tool is installed, so the block comes with no scan
  pattern set and no fault coverage. The chip's test flow must generate them
  from the netlist and the chain order of section 9.
- Clock nets after the ECO stage. The stage takes the clock tree's
  non-default rules off for its route and puts them back after, and the 274
  clock nets that carry a rule keep their paths but are marked TAPER. The
  rules only double the spacing, so the shapes are those of the tree's
  route, but a router that edits these nets later reads them as default-rule
  wires.
- Clock rule spacing in release 1.1. The tree's wires come closer than
  their rule's spacing to rails, cell obstructions and other nets, 1,567
  approaches on 249 of the 274 nets, all on M1 to M3 and none closer than
  the layers' own spacing (section 4.4).
- Clock rule spacing of the ECO. Release 1.2 routed its changed nets with
  the same rules off, and 11 pieces of two re-routed nets
  (``scan_enable_net_398`` on M3, ``u_beam_unit/net4111`` on M4) lie at the
  layers' own spacing beside clock wires, under the doubled spacing of the
  tree's rule (runs 20 and 21). Release 1.2.1 routes them beside temporary
  obstruction strips that hold the rule's spacing (specification section
  9.6). In run 23 no changed wire came closer than 0.054 um to a ruled clock
  wire on M3, and the clock wires and every unedited net's wires were
  unchanged.
