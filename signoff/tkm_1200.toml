include = ["signoff/tkm_1200.limits.toml", "signoff/tkm_common.toml", "signoff/tkm_power.toml"]
design = "design_1200.json"
patience = 4

# FURTHER BENCH RUNS
# One run starts from random register and memory values, and one holds the clock gates open with test_mode.
[[extra_bench]]
top = "tkm_tb"
files = ["tb/tkm_tb.sv"]

[extra_bench.plusargs]
random_start = "+test=core_reset +verilator+rand+reset+2 +verilator+seed+3"
test_mode = "+test=workload +test_mode"

# LAYOUT
[files]
synth = "build/tkm/synth.v"
odb = "build/tkm/final.odb"
gds = "build/tkm/final.gds"

# GRADE AND MODES
# 1,200 MHz on the same layout as tkm. The constraints take the core_clk period from CORE_PERIOD_PS in ps.
[[mode]]
name = "func"
sdc = ["constraints/tkm_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tkm_shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# HAND-OFF VIEWS
# The abstract is the one of tkm. make views-update copies the built views into views/.
[[rebuilt]]
committed = "views/tkm.lef"
built = "build/views/tkm.lef"

[[rebuilt]]
committed = "views/tkm_1200_ss.lib"
built = "build/views/tkm_1200_ss.lib"

[[rebuilt]]
committed = "views/tkm_1200_ff.lib"
built = "build/views/tkm_1200_ff.lib"

[[rebuilt]]
committed = "views/tkm_1200_func.sdc"
built = "build/views/tkm_1200_func.sdc"

[[rebuilt]]
committed = "views/tkm_1200_shift.sdc"
built = "build/views/tkm_1200_shift.sdc"
