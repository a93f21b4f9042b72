# ============================================================================
# isiro_vse.toml: sign-off configuration of the isiro-vse block
# ============================================================================

include = "signoff/isiro_vse.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/isiro_vse/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/isiro_vse/base/6_final.odb"
gds   = "build/flow/results/asap7/isiro_vse/base/6_final.gds"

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
files     = ["tb/ring_host.sv", "tb/ring_chain_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1"]

# Score pipeline alone, with its latency
[[extra_bench]]
top       = "score_pipeline_tb"
files     = ["tb/score_pipeline_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2"]
