.. ============================================================================
.. integration.rst: integration notes for the isiro-vse hard macro
.. ============================================================================

===============================
isiro-vse integration notes
===============================

1 Placement in the accelerator
==============================

The accelerator carries eight isiro-vse engines, and each one owns one
LPDDR5X-8533 x32 channel through its memory controller. All eight are
instances of the same hard macro. The controller sits beside the south edge,
and the host's streams and the register ring reach the north edge.

The host interface's 288-bit query and result distribution bus reaches the
four engines east of this one through the block. It enters at ``pass_in`` on
the west edge and leaves at ``pass_out`` on the east edge exactly two
``clk`` cycles later. The ``pass_in`` and ``pass_out`` pins lie at equal
heights on the two side edges, and engines placed side by side connect
straight across. Both
pass-through stages are fenced within 10 um of their edge, and the path
between two engines is timed with the block's Liberty models. An instance
whose pass-through carries nothing must still have ``pass_in`` driven, for
example tied low.

2 Memory controller
===================

The block has an AR and an R channel only. Every request is a 128-byte read
of four 32-byte beats, aligned to 128 bytes, with IDs 0 to 32. The
controller must meet these rules:

- Each burst is returned whole, with no beats of another burst between its
  beats (read interleaving depth 1). Interleaved bursts are still handled
  correctly, but a hop of n vectors then takes up to 7n + 1 cycles instead of
  about 4n, and the throughput of one vector every 4 cycles is lost.
- Only IDs that were requested are returned.
- ``axi_rlast`` is set on the fourth beat of each burst.
- ``axi_rready`` is high whenever the core is out of reset, so the controller
  never waits for the engine on the R channel.
- The controller is reset with the engine, with the engine's ``rst_n`` as its
  ARESETn. No outstanding read may survive a core reset.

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

3 Query and result streams
==========================

Both streams are 64-bit valid/ready ports on ``clk``. A query frame is 32
beats with ``query_last`` on the last, and a result stream is 16 beats with
``result_last`` on the last. The stream partners must be reset with
``rst_n``, because a core reset aborts the query and drops any half frame or
half result stream. During the reset ``query_ready`` and ``result_valid`` are
low.

4 Register ring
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

After a ring reset a node drops incoming bytes until it has seen an idle
cycle. A packet cut by a reset returns as a short frame and is executed by no
engine, and the host must send it again. The ring registers return to their
reset values, so ``CONTROL.ENABLE`` must be written again before the engine
accepts a query.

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
host must write that row again.

5 Clocks and resets
===================

The block takes two clocks, which are asynchronous to each other.

=========== ========== =================================================
Port        Frequency  Use
=========== ========== =================================================
clk         1.067 GHz  core, AXI, streams and pass-through
ring_clk    250 MHz    register ring
=========== ========== =================================================

Port budgets count from the mean clock arrival at the block's registers. The
chip's clock skew between neighboring engines counts against the outside share
of the pass-through budget (470 ps).

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each is
synchronized by two flops inside the block in its own domain. The clock must
run while the reset is asserted, and the reset must be held low for at least
four cycles of its own clock (3.75 ns for ``rst_n`` and 16 ns for
``ring_rst_n``). A reset takes effect on the second rising edge after it falls,
and the logic leaves reset on the second rising edge after it rises. The
pass-through stages have no reset and keep running through either reset.

6 Scan
======

The block has 17 scan chains, which are stitched into the hand-off netlist.
Chains 0 to 15 run on ``clk`` and chain 16 on ``ring_clk``.

=============== ====== ===== ==========================================
Port            Dir    Width Use
=============== ====== ===== ==========================================
scan_en         in     1     shift enable, low in functional mode
scan_in         in     17    chain inputs
scan_out        out    17    chain outputs
=============== ====== ===== ==========================================

The block is timed in two modes. In ``func`` the clocks run at full rate with
``scan_en`` low. In ``shift`` both clocks run at 100 MHz with ``scan_en``
high. The scan ports have budgets of 40% of the period in each mode.

7 Power
=======

The block's supply pins are its M7 straps. It uses nothing above M7, and M8
and M9 belong to the chip. The chip's M8 straps must cross the block's M7
straps at least every 20 um for each rail. The block's static IR drop of at
most 3% per rail is judged with its sources at those crossings, and a wider
pitch invalidates that figure. The block's share of the drop is counted from the
crossings, and the chip's own drop above them adds to it.

The IR figure assumes 2 mW for each of the seven SRAM macros. The power of the
whole block is measured on the final netlist with a sustained workload and is
given in the run records.

8 Hand-off views
================

The views below are delivered for chip integration.

========================= ==============================================================
View                      Used for
========================= ==============================================================
GDS                       chip assembly, DRC and LVS
LEF                       chip floorplan and routing, with the outline, the pins and the
                          obstructions on M1 to M7
Liberty, SS               setup timing of the chip at SS, 0.63 V, 100 C
Liberty, FF               hold timing of the chip at FF
netlist                   chip simulation, equivalence and flat timing
SPEF                      extracted parasitics for flat timing with the netlist
SDC                       the block's clocks, modes and port budgets
========================= ==============================================================

The SRAM macros have a typical view only, and sign-off times them at SS and
FF with a 10% derate. Every timing figure that rests on these models, in the
Liberty views and in the run records, is therefore an estimate.
