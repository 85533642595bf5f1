# CHECK SETTINGS
CHECK_NETLIST ?= build/tkm/final.v
CHECK_CHAINS ?= build/flow/reports/scan_chains.txt
CHECK_DATABASE ?= build/tkm/final.odb
CHECK_FLOORPLAN ?= build/tkm/floorplan.odb
CHECK_SYNTH ?= build/tkm/synth.v

.PHONY: checks check-scan check-x check-targets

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

checks: check-scan check-x check-targets
