# CHECK SETTINGS
CHECK_NETLIST ?= build/tkm/final.v
CHECK_CHAINS ?= build/flow/reports/scan_chains.txt
CHECK_DATABASE ?= build/tkm/final.odb
CHECK_FLOORPLAN ?= build/tkm/floorplan.odb
CHECK_SYNTH ?= build/tkm/synth.v

.PHONY: checks check-scan check-x check-targets check-slice check-xbar-mutant

# SCAN SHIFT THROUGH EVERY CHAIN
check-scan: final
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --work build/checks/scan

# FOUR-STATE RESET SIMULATION
check-x: synth
	scripts/xcheck.sh rtl design.json
	scripts/xcheck.sh netlist $(CHECK_SYNTH)

# TARGETS THAT SIGNOFF DOES NOT MEASURE
check-targets: final
	openroad -python -exit scripts/targets.py $(CHECK_DATABASE) --floorplan $(CHECK_FLOORPLAN) --work build/checks/targets

# RESULT SLICE ABORT CASES
# The top-level bench never aborts while the slice is still empty and the sorter offers its first beat.
check-slice:
	mkdir -p build/checks/slice
	verilator --binary --timing --assert -Wno-fatal --top-module tkm_result_slice_tb --Mdir build/checks/slice -o slice_tb \
	  rtl/tkm_result_slice.sv tests/tkm_result_slice_tb.sv
	build/checks/slice/slice_tb | tee build/checks/slice/slice_tb.log
	grep -q "^BENCH PASS" build/checks/slice/slice_tb.log

# CROSSBAR REQUEST REGISTER MUTANT
# Loading bank 4's request registers in every cycle must prove equal at the crossbar and bank 4, and never loading
# them must be found different.
check-xbar-mutant:
	python3 scripts/prove_xbar_mutant.py --work build/checks/xbar_mutant/high
	python3 scripts/prove_xbar_mutant.py --mutant low --work build/checks/xbar_mutant/low; test $$? -eq 1

checks: check-scan check-x check-targets check-slice check-xbar-mutant
