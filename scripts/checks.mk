# CHECK SETTINGS
CHECK_NETLIST ?= build/tkm/final.v
CHECK_CHAINS ?= build/flow/reports/scan_chains_tree.txt
CHECK_DATABASE ?= build/tkm/final.odb
CHECK_FLOORPLAN ?= build/tkm/floorplan.odb
CHECK_SYNTH ?= build/tkm/synth.v

.PHONY: checks check-scan check-x check-targets check-slice check-query check-bench-random check-xbar-mutant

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

# WHOLE-BLOCK QUERY CASES
# A second ABORT while every lane discards, a score that ends exactly at the saturation bound, one below and one
# above it, and the access time after APB resets of every kind, at both clock periods. A run is a test name, with
# :PERIOD_NS for a core clock other than 941 ps. Every run goes on when one fails. Lines from Verilator itself begin
# with a dash.
QUERY_RUNS := second_abort saturate_exact apb_pulse apb_pulse:0.833

check-query:
	mkdir -p build/checks/query
	verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps --top-module tkm_query_tb \
	  --Mdir build/checks/query -o query_tb $(RTL_FILES) tb/models/*.sv tests/tkm_query_tb.sv
	status=0; \
	for run in $(QUERY_RUNS); do \
	  args="+test=$${run%%:*}"; \
	  case $$run in *:*) args="$$args +period_ns=$${run#*:}";; esac; \
	  log=build/checks/query/$$(echo $$run | tr : _).log; \
	  build/checks/query/query_tb +verilator+quiet $$args | tee $$log; \
	  grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS" || status=1; \
	done; \
	exit $$status

# RANDOM STATES OF THE LOCKED BENCH
# The locked bench draws its gaps through a function with an inout argument. A probe bound into it fails on any change
# of either state that is not a step of the generator, and when a state never moves. The bench's case arrays make one
# very large function, which takes minutes to compile with optimization, so it is compiled without.
PROBE_RUNS := workload backpressure

check-bench-random:
	mkdir -p build/checks/random
	verilator --binary --timing --assert -Wno-fatal -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps \
	  --top-module tkm_tb --Mdir build/checks/random -o bench $(RTL_FILES) tb/models/*.sv tb/tkm_tb.sv tests/tkm_random_probe.sv
	status=0; \
	for test in $(PROBE_RUNS); do \
	  build/checks/random/bench +verilator+quiet +test=$$test | tee build/checks/random/$$test.log; \
	  grep -q "^BENCH PASS" build/checks/random/$$test.log || status=1; \
	  test $$(grep -c "^PROBE PASS" build/checks/random/$$test.log) -eq 2 || status=1; \
	done; \
	exit $$status

# CROSSBAR REQUEST REGISTER MUTANT
# Loading bank 4's request registers in every cycle must prove equal at the crossbar and bank 4, and never loading
# them must be found different.
check-xbar-mutant:
	python3 scripts/prove_xbar_mutant.py --work build/checks/xbar_mutant/high
	python3 scripts/prove_xbar_mutant.py --mutant low --work build/checks/xbar_mutant/low; test $$? -eq 1

checks: check-scan check-x check-targets check-slice check-query check-bench-random check-xbar-mutant check-abstract-1.3

# MEASUREMENTS
# Power by group from a sign-off run's own tables, the cells of each stage by cause, and the hold that each stage
# loses to the routed block before the hold step, at FF with the sign-off constraints. The sign-off run's copies of
# the sequential views give every SI pin a hold check in shift mode.
MEASURE_SIGNOFF ?= build/signoff/tkm_1200
MEASURE_DIR ?= build/measure
MEASURE_LIBERTY := $(MEASURE_SIGNOFF)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: report-power report-cells report-hold-loss

report-power:
	@mkdir -p $(MEASURE_DIR)/power
	openroad -python -exit scripts/power_groups.py --instances $(MEASURE_SIGNOFF)/power/instances.tsv \
	  --power-script $(MEASURE_SIGNOFF)/power/power.tcl --ports $(MEASURE_SIGNOFF)/power/ports.sdc \
	  --activity $(MEASURE_SIGNOFF)/activity/activity.tcl --database $(MEASURE_SIGNOFF)/layout/final.odb \
	  --spef $(MEASURE_SIGNOFF)/parasitics/TT.spef --work $(MEASURE_DIR)/power | tee $(MEASURE_DIR)/power.txt

report-cells:
	@mkdir -p $(MEASURE_DIR)
	openroad -python -exit scripts/cell_causes.py --synth $(FLOW_OUT)/synth.v --flow $(FLOW_BUILD) \
	  --place $(FLOW_OUT)/place.odb --final $(FLOW_OUT)/final.odb | tee $(MEASURE_DIR)/cells.txt

HOLD_LOSS_RUNS := cts:$(FLOW_BUILD)/6_cts.odb: grt:$(FLOW_BUILD)/7_grt.odb: route:$(FLOW_BUILD)/8_route.odb:$(FLOW_BUILD)/8_route.spef

report-hold-loss:
	@mkdir -p $(MEASURE_DIR)/hold
	@for run in $(HOLD_LOSS_RUNS); do \
	  stage=$${run%%:*}; rest=$${run#*:}; database=$${rest%%:*}; spef=$${rest#*:}; \
	  for mode in func shift; do \
	    env SEQ_LIBERTY_DIR=$(MEASURE_LIBERTY) STAGE=$$stage MODE=$$mode STAGE_DB=$$database STAGE_SPEF=$$spef \
	      OUTPUT=$(MEASURE_DIR)/hold/hold_$${stage}_$$mode.txt CORE_PERIOD_PS=833 \
	      openroad -exit -no_init -no_splash scripts/hold_loss.tcl > $(MEASURE_DIR)/hold/hold_$${stage}_$$mode.log 2>&1 \
	      || { echo "hold loss: $$stage $$mode failed"; exit 1; }; \
	  done; \
	done
	python3 scripts/hold_loss.py $(MEASURE_DIR)/hold --func-margin $(HOLD_MARGIN_PS) --shift-margin $(SCAN_HOLD_MARGIN_PS) \
	  | tee $(MEASURE_DIR)/hold_loss.txt

# CLOCK TREE PICTURE
.PHONY: clock-picture

clock-picture:
	@mkdir -p $(FLOW_BUILD)/reports
	$(OPENROAD_PYTHON) scripts/clock_picture.py extract $(FLOW_OUT)/final.odb $(FLOW_BUILD)/reports/clock_tree.txt
	$(PYTHON_EXE) scripts/clock_picture.py draw $(FLOW_BUILD)/reports/clock_tree.txt $(FLOW_OUT)/clock_tree.png
