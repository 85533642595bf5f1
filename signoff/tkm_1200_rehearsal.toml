include = ["signoff/tkm_1200.limits.toml", "signoff/tkm_common.toml", "signoff/tkm_power.toml"]
design = "design_1200.json"
patience = 4

# LAYOUT
# The metal-only ECO of flow/eco_metal.tcl on the final block (make eco-rehearsal, which passes its own folders with
# -D). The function is unchanged, so the synthesized netlist stays the reference for equivalence.
[vars]
flow_out = "build/tkm"
eco_dir = "build/eco"
eco_start = "build/tkm/final.odb"

[files]
synth = "$flow_out/synth.v"
odb = "$eco_dir/eco.odb"
gds = "$eco_dir/eco.gds"

[frozen]
start = "$eco_start"
keep = ["base_layers", "pins", "outline"]

# GRADE AND MODES
# 1,200 MHz, as signoff/tkm_1200.toml. The constraints take the core_clk period from CORE_PERIOD_PS in ps.
[[mode]]
name = "func"
sdc = ["constraints/tkm_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tkm_shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }
