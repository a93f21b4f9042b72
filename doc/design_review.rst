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
project's four-state simulation found DR-13. The change of the beam insertion
to two stages (specification section 7) was reviewed before its RTL was
committed, by a reviewer given only the requirements and the changed section,
which added DR-14 to DR-21. A review of the interface of release 1.1 found
DR-22, whose fix is release 1.2, and a review of the plan for that release
as a metal-only ECO found DR-23 to DR-26. The ECO's floorplan check in runs
20 and 21 found DR-27, and its spacing check DR-28. The table below gives each finding with its
severity, the fix now in the specification, and the test or run that covers
it. A run named as a bench run is a plusargs entry of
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
       a correctness case, whose hop takes at most 3n + 1 cycles longer than
       with whole bursts (interface 6.3).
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
     - Each SRAM macro gets a leaf buffer of its own after the tree, which
       drives both clock pins of a two-port macro.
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
   * - DR-14
     - A beam of 32 entries has entries 24 to 31 without an insert flag,
       because the section named four flags, one per six entries.
     - medium
     - One insert flag for every six entries, rounded up (4 at 24 entries,
       8 at 48), each kept (specification section 7).
     - score pipeline bench at BEAM_WIDTH 24 (its ten runs); the same ten
       runs pass at BEAM_WIDTH 48 in a build by hand, which is not part of
       the committed runs
   * - DR-15
     - The split into S5 and S6 was not shown to meet the stage balance. S1 to
       S4 span 563 to 681 ps, so both halves of the 913.5 ps stage must reach
       541 ps, and the clock gate's early capture and setup stay in S6.
     - high
     - Stage boundaries moved as well: the last compressor level of S2 and the
       block-carry prefix go to S3, the compare uses four 16-bit parts, and the
       part bits are registered twice (specification section 7).
     - four trials to the clock tree (run 11), stage-balance script on the
       final parasitics (run 12: 74.8 ps spread, S3 619.6 ps to S2 694.4 ps)
   * - DR-16
     - A rejected frame that finishes loading while the previous query's
       results are held back could clear the beam under the stream.
     - remark (works)
     - The clear of a rejected frame already waits until the previous stream
       has ended. The rule in section 7 now says so.
     - bench run 5 (case frames, result_ready at 60%); that a rejected frame
       finishes while a stream is held is not shown to occur in it
   * - DR-17
     - The cycle in which a hop may end after the last S6 write was not given.
       A hop end decoded in the S6 cycle would expand from the old beam.
     - medium
     - A hop ends at the earliest in the cycle after the S6 write (section 7).
       The expansion request selects and the next cycle marks.
     - score pipeline case expand (expansion in the first cycle after a
       retire), top-level bench runs checked bit-exact against the model
   * - DR-18
     - A score retire and an error discard can fall in one cycle, and a counter
       that takes one a cycle would never reach the issued count.
     - medium
     - The hop unit counts both in one cycle (section 7).
     - score pipeline bench run case=retire_discard: a hop unit whose vectors
       retire by score and by discard, three times in one cycle and once as the
       last retire of a hop, which must end two cycles later (COVER
       dr18_retire_discard 3)
   * - DR-19
     - A core reset with a score in S5 could leave an insert flag set, and S6
       would then write and retire a vector of the aborted query.
     - medium
     - The insert flags are cleared by a core reset (section 7).
     - score pipeline bench run case=reset_insert: a four-cycle core reset
       beginning in S5 and one beginning in S6, with no compare or retire after
       the reset edge and an empty beam read back (COVER dr19_reset_s5 1,
       dr19_reset_s6 1)
   * - DR-20
     - The outcome of a new key equal to a stored one (the same ID twice) was
       not stated.
     - remark
     - It ranks below the stored one, and cannot occur within a search,
       because the visited bitmap lets each ID be scored once (section 7).
     - score pipeline bench run case=equal_keys: the same key twice at the
       tightest spacing, and at the end, middle and top of a full beam whose
       entries are all expanded, where the copy at the end must fall off (COVER
       dr20_equal_key 6)
   * - DR-21
     - The ID copies, the flags of a new entry and the period budget were
       unclear, and the period paragraph counted skew and uncertainty twice.
     - remark
     - Section 7 names the ID copies and the new entry's flags, and the period
       paragraph counts each term once.
     - text only
   * - DR-22
     - A rejected frame and a query whose entry vector returns an AXI error
       both give 16 beats with the error flag set and no valid entry, so the
       host cannot tell its own framing fault, which a retry repeats, from a
       memory fault that a retry may clear.
     - medium
     - Result bit 27 (rejected) is set on every beat of a rejected frame's
       stream and is 0 on every other stream. Bit 25 keeps its meaning. It
       is release 1.2, a metal-only ECO on release 1.1 (interface section
       4.5, specification sections 6 and 9.6).
     - model tests RejectedFlagTest, the patched bench's directed runs
       (eco/design.json) and the patched score pipeline case, in CI by make
       eco-test and in the ECO's sign-off (runs 20 and 21)
   * - DR-23
     - The own scan and spare checks cannot read an ECO. The chain tracers
       stop at a gate between two scan flops and skip spare flops, the
       capture check takes its chain order from the placed database and its
       RTL from design.json, and the floorplan check fails a used spare and
       counts it in the reach.
     - high
     - The ECO stage writes a description of the used spares and the new
       flop's chain link, which the shift, capture and floorplan checks of
       the ECO read. The reach is measured over the unused spares. The frozen
       design's runs of the checks are unchanged.
     - scan shift and scan capture checks passing on the ECO database (runs
       20 and 21), and each of the three failing on a wrong or missing description.
       The floorplan check reads the ECO and reports the used cluster's
       reach (DR-27)
   * - DR-24
     - Sign-off's bench, coverage, mutants, gatesim and rtl checks read the
       Verilog and bench of the design description, not files.synth. With
       design.json they would hold the ECO netlist to the frozen RTL, in
       which bit 27 is always 0, and fail.
     - high
     - The ECO's configuration names its own description (eco/design.json),
       which lists the patched RTL, benches and cases in build/eco/source.
       files.synth is the synthesis of the patched RTL.
     - rtl, equiv, bench and gatesim passing in the ECO's sign-off (runs 20
       and 21)
   * - DR-25
     - A checksum of the whole GDS never repeats, because the GDS writer puts
       the time of writing into its date records, so it cannot show that a
       rebuilt frozen design is release 1.1's layout.
     - medium
     - The base check compares the checksum of the final DEF and a digest of
       each GDS layer, which leaves the date records out, with a record of a
       clean build of release 1.1's commit (eco/release_1_1_layout.txt).
     - base check passing on run 17's layout, which it was recorded from,
       and on run 21's, the clean build of release 1.2 (the same DEF
       checksum and 39 of 39 GDS layers equal)
   * - DR-26
     - The clock leaf nearest the spare flop can put the new port register
       outside the window that sign-off's clocks check holds port registers
       to, and at FF the port's output hold has only a few ps against a zero
       minimum output delay.
     - medium
     - The flop takes the leaf that already clocks result_data registers
       near it, and the ECO stage reports its arrival against the port
       registers' mean and the port's hold before routing (specification
       section 9.6).
     - sign-off clocks and output hold at FF in the ECO's sign-off (runs 20
       and 21),
       and the stage's report: +4.6 ps from the mean at SS, +2.7 ps at FF
   * - DR-27
     - Release 1.2 uses the buffer, NOR2, AOI22, OAI22 and flop of cluster
       r8c7, so the north edge near (157.6, 99.6) lies up to 22.4 um from
       the next unused spare of those types, against the 15 um of the spare
       grid, and the ECO's floorplan check failed on it (runs 20 and 21). A
       metal-only ECO cannot place spares, so no metal fix can meet the
       limit.
     - remark
     - The 15 um holds for the spare grid as placed. After a metal-only ECO
       the reach of the unused spares is a reported figure, given with the
       clusters used, for planning the next fix (specification section
       9.5). The ECO's floorplan check keeps every other spare item.
     - floorplan check of the ECO (make -f eco/eco.mk check-floorplan-eco)
       passing on run 21's ECO database with the reach reported (22.4 um
       near (157.6, 99.6), cluster r8c7), and failing on a description that
       names an unused spare or leaves out a used one. The frozen database's
       run is unchanged and still holds 15 um
   * - DR-28
     - The ECO's route takes the clock tree's rules off, as release 1.1's
       stage does, and leaves 11 pieces of two changed nets at the layers'
       own spacing beside clock wires whose rule doubles it (runs 20 and
       21). The rule on the changed nets moved 72 unedited nets (run 19),
       and a scratch design with every other net held left corner-spacing
       misses that the router does not check against special wires (run 22).
     - medium
     - The changed nets are routed in the edited database beside temporary
       obstruction strips at the rule's spacing, which the router's own
       check clears before the route, and the strips are removed after it
       (specification section 9.6).
     - spacing check of the ECO (ndr_spacing_eco) passing on run 23 with
       the closest approach 0.054 um on M3 and the 274 clock wires equal,
       the wire comparison with no unedited net changed, and the ECO's
       sign-off routing and drc passing (run 23), all repeated by the clean
       build of release 1.2.1 (run 24), where the router's own check over
       the whole die with the rules on gave the frozen database's 506
       markers and no other (compare_markers.py); the spacing check failed
       on release 1.2's database (11 pieces, runs 20 and 21)
