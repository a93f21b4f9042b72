# ============================================================================
# isiro_vse_eco.toml: sign-off of release 1.2, the metal-only ECO
# ============================================================================

include = ["signoff/isiro_vse.limits.toml", "signoff/isiro_vse.sources.toml"]
name    = "isiro_vse_eco"
design  = "eco/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The flow folder can be moved with -D flow_work=build/NAME, and the built
# views' folder with -D views_eco=build/NAME.
[vars]
flow_work = "build/flow"
views_eco = "build/views_eco"

[files]
synth = "$flow_work/results/asap7/isiro_vse/patch_synth/1_2_yosys.v"
odb   = "$flow_work/results/asap7/isiro_vse/metal_eco/6_final.odb"
gds   = "$flow_work/results/asap7/isiro_vse/metal_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# A metal-only change keeps every cell, its place and the fill, the ports and
# their pins, and the outline of release 1.1's final database.
[frozen]
start = "$flow_work/results/asap7/isiro_vse/eco/6_final.odb"
keep  = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# Spare cells are connected in metal, and no cell is added, removed, moved
# or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# The kit's fakeregfile model has other ports than its LEF and Liberty, and the
# fakeram models OR a write into the old word, so the project's own models
# stand in for simulation.
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The IR feed points are in signoff/isiro_vse.sources.toml, which
# make -f flow/flow.mk ir-sources writes from the routed database.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/isiro_vse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/isiro_vse_shift.sdc"]

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------
# Eight ring nodes in a chain, each engine written and read back
[[extra_bench]]
top       = "ring_chain_tb"
files     = ["build/eco/source/tb/ring_host.sv", "build/eco/source/tb/ring_chain_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1"]

# Score pipeline alone, with its latency, random and then directed at the
# insertion hazards. Cases equal_keys, reset_insert and retire_discard are the
# design review's equal keys, core reset in S5 and S6, and a hop unit that
# counts a score retire and a discard in one cycle. The case rejected starts
# streams with and without the beam clear in the result_start cycle. The case
# overlap breaks the insertion rules on purpose and always fails, so
# scripts/check_overlap.sh runs it instead.
[[extra_bench]]
top       = "score_pipeline_tb"
files     = ["build/eco/source/tb/score_pipeline_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+seed=1",
  "+seed=2",
  "+case=key_parts",
  "+case=key_bits +seed=6",
  "+case=signs",
  "+case=order",
  "+case=full_empty +seed=3",
  "+case=clear +seed=4",
  "+case=expand",
  "+case=results +seed=5",
  "+case=equal_keys",
  "+case=reset_insert",
  "+case=retire_discard",
  "+case=rejected +seed=7",
]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Both resets are asynchronous inputs, each met by the two-flop synchronizer of
# its own domain.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, synchronized in their own domains"

# Single-bit levels of the ring handshakes, each through a sync_cell
[[crossing]]
scheme = "synchroniser"
from   = [
  "u_ring_node/control_enable*",
  "u_ring_node/table_request*",
  "u_ring_node/status_request*",
  "u_ring_node/reset_seen*",
  "u_ring_node/snapshot_acknowledge*",
  "u_ring_node/reset_report*",
  "u_ring_node/table_acknowledge*",
  "u_ring_node/status_acknowledge*",
  "u_ring_node/snapshot_request_level*",
]
reason = "request and acknowledge levels of the ring handshakes and CONTROL.ENABLE"

# Multi-bit values held stable under a handshake
[[crossing]]
scheme = "qualified"
from   = [
  "u_ring_node/snapshot_hold*",
  "u_ring_node/table_data_held*",
  "u_ring_node/table_index_held*",
  "u_ring_node/status_hold*",
]
reason = "configuration copy, posted table write and status mirror, each held until the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis by the flow"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The spare cells (spare_*) need no entry: their inputs are tied and their
# outputs drive nothing, which the structure check passed in run 16.
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_arlen"]
reason = "every request is four 32-byte beats aligned to 128 bytes, so arlen is 3 and the low address bits are 0"

[[allow]]
what   = "constant_output"
names  = ["result_data[28]", "result_data[29]", "result_data[30]", "result_data[31]"]
reason = "reserved bits of the result beat, sent as 0"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]"]
reason = "bit 1 alone marks SLVERR and DECERR, and EXOKAY cannot answer a read without exclusive access"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# make views writes the hand-off views into build/views, and
# make -f flow/views.mk views-update copies these five into views/.
[[rebuilt]]
committed = "views/eco/isiro_vse.lef"
built     = "$views_eco/isiro_vse.lef"

[[rebuilt]]
committed = "views/eco/isiro_vse_SS_max.lib"
built     = "$views_eco/isiro_vse_SS_max.lib"

[[rebuilt]]
committed = "views/eco/isiro_vse_SS_min.lib"
built     = "$views_eco/isiro_vse_SS_min.lib"

[[rebuilt]]
committed = "views/eco/isiro_vse_FF_max.lib"
built     = "$views_eco/isiro_vse_FF_max.lib"

[[rebuilt]]
committed = "views/eco/isiro_vse_FF_min.lib"
built     = "$views_eco/isiro_vse_FF_min.lib"
