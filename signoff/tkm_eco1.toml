include = ["signoff/tkm.limits.toml", "signoff/tkm_common.toml", "signoff/tkm_power.toml"]
design = "eco/design.json"
patience = 4

# LAYOUT
# Release 1.3, the functional metal-only ECO of flow/eco1.tcl on the 1.2 final block. The reference for equivalence
# is the patched RTL synthesized with the base's script.
[vars]
flow_out = "build/tkm"
eco_dir = "build/eco1"

[files]
synth = "$eco_dir/synth.v"
odb = "$eco_dir/eco.odb"
gds = "$eco_dir/eco.gds"

[frozen]
start = "$flow_out/final.odb"
keep = ["base_layers", "pins", "outline"]

# FURTHER BENCH RUNS
# The patched bench. One run starts from random register and memory values, and one holds the clock gates open with
# test_mode.
[[extra_bench]]
top = "tkm_tb"
files = ["$eco_dir/src/tb/tkm_tb.sv"]

[extra_bench.plusargs]
random_start = "+test=core_reset +verilator+rand+reset+2 +verilator+seed+3"
test_mode = "+test=workload +test_mode"

# GRADE AND MODES
# 1,062.5 MHz. The constraints take the core_clk period from CORE_PERIOD_PS in ps.
[[mode]]
name = "func"
sdc = ["constraints/tkm_func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/tkm_shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }

# HAND-OFF VIEWS
# make eco1-views-update copies the built views into views/.
[[rebuilt]]
committed = "views/tkm_eco1.lef"
built = "$eco_dir/views/tkm_eco1.lef"

[[rebuilt]]
committed = "views/tkm_eco1_ss.lib"
built = "$eco_dir/views/tkm_eco1_ss.lib"

[[rebuilt]]
committed = "views/tkm_eco1_ff.lib"
built = "$eco_dir/views/tkm_eco1_ff.lib"

[[rebuilt]]
committed = "views/tkm_eco1_func.sdc"
built = "$eco_dir/views/tkm_eco1_func.sdc"

[[rebuilt]]
committed = "views/tkm_eco1_shift.sdc"
built = "$eco_dir/views/tkm_eco1_shift.sdc"
