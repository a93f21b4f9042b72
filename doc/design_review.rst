.. ============================================================================
.. design_review.rst: design review findings and their tests
.. ============================================================================

==========================
isiro-vse design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through the plan and reported each fault with its
failing case. A later review of the plan added DR-11 and DR-12, and the
project's four-state simulation found DR-13. The table below gives each
finding with its severity, the fix now in the specification, and the test or
run that covers it. A run named as a bench run is a plusargs entry of
the top-level testbench in design.json.

.. list-table:: Design review findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The host writes engine 2. Engines 3 to 7 execute the same write, and a
       read returns engine 7's value. A refused write had no status byte.
     - high
     - Every node decrements the hop count, the target forwards 0xFF, and a
       seventh byte carries status (interface 5.2, 5.3).
     - tb/ring_chain_tb.sv (eight nodes in a chain), bench run
       test=registers
   * - DR-2
     - A ring reset after three forwarded bytes makes the next packet's bytes
       look like the rest of the cut one, and the ring never realigns.
     - high
     - Idle cycle between packets, frames start only after an idle cycle, a
       node waits for an idle cycle after its reset (interface 5.2).
     - bench run test=ring_reset (reset at each byte position)
   * - DR-3
     - A core reset after query beat 16 leaves the host sending beats 17 to 32,
       and a result stream cut after beat 9 has no result_last.
     - high
     - rst_n resets the whole core domain with its partners, a frame ends at
       query_last, a frame of another length is rejected (interface 6.1, 7.1).
     - bench run test=core_reset, bench run on case frames
   * - DR-4
     - Beat-interleaved returns complete vector k at 3n+k+1, so a hop takes
       7n+1 cycles and the throughput goal fails.
     - high
     - The memory controller returns whole bursts, and interleaved returns stay
       a correctness case with the 7n+1 bound (interface 6.3).
     - bench run test=workload (FIGURE vector_cycles), bench run with
       interleaved returns
   * - DR-5
     - Flat synthesis merges replicated beat selects and score copies, and a
       loader writing one weight a cycle gives 128 loads a bit.
     - high
     - Kept copies of at most 31 functional loads each, weight register loaded
       as a shift chain.
     - scripts/check_fanout on the synthesized netlist and after placement
   * - DR-6
     - A hop whose neighbors are all visited inserts no score, so a rule of
       the last score inserted never fires and the search hangs.
     - medium
     - A hop ends when its scan is done and every issued vector has retired.
     - bench runs on cases small_beam and errors
   * - DR-7
     - Beam flags behind a clock gate never see the synchronous reset, and the
       first query expands a random ID.
     - medium
     - Every gate enable includes the synchronized reset, and the beam flags
       are cleared at each search start.
     - bench run test=core_reset (reset mid-hop, then a query), and
       scripts/check_reset_x.sh (four-state Icarus run from reset through a
       first query)
   * - DR-8
     - Ring table writes during a load let a synchronizer decide which rows a
       query sees.
     - medium
     - A write that reaches the core during a load is held until its last
       table read, a second one is refused with BUSY.
     - bench run on case table_writes
   * - DR-9
     - With scan_en held at 1 no edge passes an ICG in the timer, so the flow
       leaves gated flops without shift-mode hold repair.
     - medium
     - The flow repairs against constraints/isiro_vse_flow.sdc, which leaves
       scan_en free, and only the sign-off modes set it by case analysis.
     - sign-off hold in mode shift at FF on the routed database, +5.1 ps
       (run 08)
   * - DR-10
     - Two-port SRAM clock pins on a shared leaf break the 60 ps clock-slew
       limit.
     - medium
     - Each SRAM clock pin gets a leaf buffer of its own after the tree.
     - sign-off clock slew on the routed database, 37 ps against 60 ps
       (run 08)
   * - DR-11
     - A frame of 31 beats after a good query returns 16 beats that carry the
       good query's scores and IDs with the entry valid flag set, because the
       beam is cleared only at a search start.
     - high
     - A rejected frame clears the beam flags before its stream, and invalid
       entries carry score 0 and ID 0 (interface 4.5, 6.5).
     - bench run on case frames (a rejected frame follows a good one)
   * - DR-12
     - A 32-bit base register cannot select a graph above 4 GiB on the 40-bit
       address port, and its unit was not defined.
     - medium
     - GRAPH_BASE and VECTOR_BASE hold address bits 39:8 (interface 3.1).
     - bench runs on cases basic and high_ids (bases above 4 GiB, addresses
       that wrap), bench run test=registers
   * - DR-13
     - Both resets held for their minimum length and released together: the
       core leaves reset before the ring registers reach their reset values,
       so the core samples an unknown ENABLE and query_ready is unknown for
       five cycles. In silicon a first beat could be taken with a random
       configuration.
     - medium
     - ring_rst_n, synchronized into clk, masks ENABLE in the core
       (interface 7.2).
     - scripts/check_reset_x.sh
