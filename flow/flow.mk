# FLOW SETTINGS
FLOW_BUILD ?= build/flow
FLOW_OUT ?= build/tkm
NUM_THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SORT_DEPTH ?=
# The flow closes the block at the 1,200 MHz grade. The 1,062.5 MHz grade (941 ps) signs the same layout.
CORE_PERIOD_PS ?= 833
CORE_UTILIZATION ?= 0.54
# The frozen outline's core (the die adds 2.16 um a side). Set both empty to derive the core from CORE_UTILIZATION.
CORE_WIDTH ?= 174.096
CORE_HEIGHT ?= 116.640
BANK_CHANNEL ?= 28.0
PLACE_DENSITY ?= 0.65
SDC_FILE ?= constraints/tkm_func.sdc
PYTHON_EXE ?= python3
export FLOW_HOME NUM_THREADS RTL_FILES SORT_DEPTH CORE_PERIOD_PS CORE_UTILIZATION CORE_WIDTH CORE_HEIGHT BANK_CHANNEL
export PLACE_DENSITY
export SDC_FILE

# Hold at the core_clk inputs is repaired to 15 ps beyond the budget, which covers the reference register that the
# flow's two-corner sessions choose (see constraints/tkm_func.sdc).
PORT_HOLD_MARGIN ?= 15
# Setup at the core_clk inputs is repaired against budgets 30 ps longer than the port timing table, for the same reason.
PORT_SETUP_MARGIN ?= 30

# Flow stages leave scan_en and test_mode free in the functional constraints, so that their nets are buffered and
# shift paths get hold repair. The hand-off views hold them as sign-off does.
OPENROAD_SESSION := openroad -exit -no_init -no_splash
OPENROAD := env SCAN_FREE=1 PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) PORT_SETUP_MARGIN=$(PORT_SETUP_MARGIN) $(OPENROAD_SESSION)
OPENROAD_PYTHON := openroad -python -exit
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
SETUP_FILES := flow/setup.tcl $(SDC_FILE)
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeregfile_128x64.lef
ASAP7_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and settings, and is rewritten only when they differ, so a stage
# is redone when its inputs change and never for a new date alone. Every stage that reads the constraints also
# records the port hold margin and the core_clk period.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; echo '$(if $(findstring flow/setup.tcl,$(1)),PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) PORT_SETUP_MARGIN=$(PORT_SETUP_MARGIN) CORE_PERIOD_PS=$(CORE_PERIOD_PS))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

# A stage's command runs with its log under the build folder, and its wall time is appended to the time table.
define run
	@mkdir -p $(LOGS) $(FLOW_OUT) $(FLOW_BUILD)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/times.txt; \
	else \
	  tail -20 $(LOGS)/$(1).log; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# A constraint whose object list matches nothing is only a warning in OpenSTA, so each stage's log is searched.
define no_unmatched
	@if grep -E "WARNING STA-[0-9]+\] .* not found|STA-0471" $(LOGS)/$(1).log; then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

.PHONY: FORCE synth floorplan pdn place cts grt route eco hold hold_eco final views check-floorplan ci-flow clean-flow

FORCE:

# SYNTHESIS
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/vt_share.py,SORT_DEPTH=$(SORT_DEPTH) CORE_PERIOD_PS=$(CORE_PERIOD_PS))

# Every stage writes its result in the build folder and copies it out last, so that a failed check leaves no
# result behind that make would take as current.
$(FLOW_OUT)/synth.v: $(STAMPS)/synth
	@mkdir -p $(FLOW_BUILD)/synth
	$(call run,synth,env SYNTH_DIR=$(FLOW_BUILD)/synth SYNTH_NETLIST=$(FLOW_BUILD)/synth/synth.v yosys -c flow/synth.tcl)
	$(call run,synth_vt,python3 flow/vt_share.py $(FLOW_BUILD)/synth/synth.v)
	@cat $(LOGS)/synth_vt.log
	@grep -E "^ +[0-9]+ +[0-9.E+]+ cells$$|Chip area" $(FLOW_BUILD)/synth/stat.txt
	cp $(FLOW_BUILD)/synth/synth.v $@

synth: $(FLOW_OUT)/synth.v

# FLOORPLAN
$(STAMPS)/floorplan: FORCE | $(FLOW_OUT)/synth.v
	$(call stamp,$(FLOW_OUT)/synth.v flow/floorplan.tcl flow/scan_swap.py flow/floorplan.py flow/vt_share.py $(SETUP_FILES),CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) BANK_CHANNEL=$(BANK_CHANNEL))

$(FLOW_OUT)/floorplan.odb: $(STAMPS)/floorplan
	$(call run,floorplan_netlist,env STAGE_DB=$(FLOW_BUILD)/1_netlist.odb SYNTH_NETLIST=$(FLOW_OUT)/synth.v CORNERS=ss $(OPENROAD) flow/floorplan.tcl)
	$(call no_unmatched,floorplan_netlist)
	$(call run,floorplan_scan,$(OPENROAD_PYTHON) flow/scan_swap.py $(FLOW_BUILD)/1_netlist.odb $(FLOW_BUILD)/2_scan.odb)
	$(call run,floorplan,$(OPENROAD_PYTHON) flow/floorplan.py $(FLOW_BUILD)/2_scan.odb $(FLOW_BUILD)/3_floorplan.odb)
	$(call run,floorplan_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(FLOW_BUILD)/3_floorplan.odb)
	@grep -E "^(core|reserved|keep-out|utilization)" $(LOGS)/floorplan.log
	@grep SLVT $(LOGS)/floorplan_vt.log
	cp $(FLOW_BUILD)/3_floorplan.odb $@

floorplan: $(FLOW_OUT)/floorplan.odb

# POWER GRID
$(STAMPS)/pdn: FORCE | $(FLOW_OUT)/floorplan.odb
	$(call stamp,$(FLOW_OUT)/floorplan.odb flow/pdn.tcl flow/vt_share.py $(SETUP_FILES),)

$(FLOW_OUT)/pdn.odb: $(STAMPS)/pdn
	$(call run,pdn,env PREVIOUS_DB=$(FLOW_OUT)/floorplan.odb STAGE_DB=$(FLOW_BUILD)/4_pdn.odb CORNERS=ss $(OPENROAD) flow/pdn.tcl)
	$(call run,pdn_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(FLOW_BUILD)/4_pdn.odb)
	@grep SLVT $(LOGS)/pdn_vt.log
	cp $(FLOW_BUILD)/4_pdn.odb $@

pdn: $(FLOW_OUT)/pdn.odb

# PLACEMENT
# Tie repair and buffer removal come first, then the spare groups (flow/spares.py), then global placement, so that
# neither step sees the spares.
# Repair never picks SLVT. After it, the worst core_clk paths get SLVT up to VT_SLVT_CAP percent of the cells, which
# leaves room under the 32% limit for the later stages and the routed ECO. On the first 833 ps placement, margins of
# 0, 10, 20 and 40 ps took the share to 1.7, 2.1, 2.6 and 3.6%, and each left only the res_ready paths, which are
# SLVT from end to end already. 20 ps is four times what r11 lost from placement to the routed block, at 0.5% more
# share than 10 ps.
VT_SETUP_MARGIN ?= 20
VT_SLVT_CAP ?= 24

$(STAMPS)/place: FORCE | $(FLOW_OUT)/pdn.odb
	$(call stamp,$(FLOW_OUT)/pdn.odb flow/place_tie.tcl flow/spares.py flow/place_global.tcl flow/scan_stitch.py flow/place_opt.tcl flow/mirror.tcl flow/vt_assign.tcl flow/report_place.tcl \
  flow/vt_share.py flow/unit_map.py flow/picture.py $(SETUP_FILES),PLACE_DENSITY=$(PLACE_DENSITY) SORT_DEPTH=$(SORT_DEPTH) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_SLVT_CAP=$(VT_SLVT_CAP))

$(FLOW_OUT)/place.odb: $(STAMPS)/place
	$(call run,place_tie,env PREVIOUS_DB=$(FLOW_OUT)/pdn.odb STAGE_DB=$(FLOW_BUILD)/5_tie.odb CORNERS=ss $(OPENROAD) flow/place_tie.tcl)
	$(call run,place_spares,$(OPENROAD_PYTHON) flow/spares.py $(FLOW_BUILD)/5_tie.odb $(FLOW_BUILD)/5_spares.odb $(FLOW_BUILD)/reports/spares.txt)
	@head -1 $(FLOW_BUILD)/reports/spares.txt
	$(call run,place_global,env PREVIOUS_DB=$(FLOW_BUILD)/5_spares.odb STAGE_DB=$(FLOW_BUILD)/5_global.odb CORNERS=ss $(OPENROAD) flow/place_global.tcl)
	$(call run,place_scan,$(OPENROAD_PYTHON) flow/scan_stitch.py $(FLOW_BUILD)/5_global.odb $(FLOW_BUILD)/5_scan.odb $(FLOW_BUILD)/reports/scan_chains.txt)
	$(call run,place_opt,env PREVIOUS_DB=$(FLOW_BUILD)/5_scan.odb STAGE_DB=$(FLOW_BUILD)/5_place.odb CORNERS=ss $(OPENROAD) flow/place_opt.tcl)
	$(call no_unmatched,place_opt)
	$(call run,place_opt_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(FLOW_BUILD)/5_place.odb)
	$(call run,place_vt_assign,env PREVIOUS_DB=$(FLOW_BUILD)/5_place.odb STAGE_DB=$(FLOW_BUILD)/5_vt.odb REPORT_DIR=$(FLOW_BUILD)/reports VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_SLVT_CAP=$(VT_SLVT_CAP) CORNERS=ss $(OPENROAD) flow/vt_assign.tcl)
	$(call no_unmatched,place_vt_assign)
	$(call run,place_report,env PREVIOUS_DB=$(FLOW_BUILD)/5_vt.odb REPORT_DIR=$(FLOW_BUILD)/reports CORNERS=ss $(OPENROAD) flow/report_place.tcl)
	$(call run,place_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(FLOW_BUILD)/5_vt.odb)
	$(call run,place_map,$(OPENROAD_PYTHON) flow/unit_map.py $(FLOW_BUILD)/5_vt.odb $(FLOW_BUILD)/reports/place_units.txt)
	$(call run,place_picture,$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/reports/place_units.txt $(FLOW_OUT)/place.png)
	@echo "before the SLVT pass: $$(grep SLVT $(LOGS)/place_opt_vt.log)"
	@grep -E "^VT:" $(LOGS)/place_vt_assign.log
	@echo "after the SLVT pass: $$(grep SLVT $(LOGS)/place_vt.log)"
	@cat $(FLOW_BUILD)/reports/scan_chains.txt $(FLOW_BUILD)/reports/place_summary.txt
	cp $(FLOW_BUILD)/5_vt.odb $@

place: $(FLOW_OUT)/place.odb

# CLOCK TREE
# The tree is built first (flow/cts.tcl), then the scan chains are put in leaf order on it (flow/scan_reorder.py), and
# the port balance and timing repair follow (flow/cts_repair.tcl). Setup is repaired at SS and hold at FF in one
# session. The clock report reads one corner a session. The balance aims the port registers at BALANCE_TARGET_PS
# after the register mean and within 25 ps of the mean: it lifts a branch above one later than BALANCE_LATE_PS and
# delays a leaf ahead by more than BALANCE_EARLY_PS. A clock gate whose registers arrive more than GATE_EARLY_PS ahead
# of the register mean gets a buffer in front of it. Hold is repaired after the tree and at global route with
# HOLD_MARGIN_PS on functional paths and SCAN_HOLD_MARGIN_PS on scan shift paths. Each margin is the routed hold
# step's 11 ps plus the hold that r22 lost from global route to the routed block at FF with the sign-off constraints,
# on the endpoints near the margin: at most 11.4 ps on functional paths, 3.9 ps at the 99th percentile on shift
# paths, whose last few the routed hold step takes (doc/spec.rst, Release 1.4).
SRAM_WRITE_LEVELS ?= 0
BALANCE_TARGET_PS ?= 10
BALANCE_LATE_PS ?= 15
BALANCE_EARLY_PS ?= 15
GATE_EARLY_PS ?= 15
HOLD_MARGIN_PS ?= 22
SCAN_HOLD_MARGIN_PS ?= 15
export SRAM_WRITE_LEVELS BALANCE_TARGET_PS BALANCE_LATE_PS BALANCE_EARLY_PS GATE_EARLY_PS HOLD_MARGIN_PS SCAN_HOLD_MARGIN_PS

$(STAMPS)/cts: FORCE | $(FLOW_OUT)/place.odb
	$(call stamp,$(FLOW_OUT)/place.odb flow/cts.tcl flow/scan_reorder.py flow/cts_repair.tcl flow/mirror.tcl flow/hold_repair.tcl flow/clock_balance.tcl flow/port_registers.tcl flow/vt_share.py scripts/clock_report.tcl $(SETUP_FILES),SRAM_WRITE_LEVELS=$(SRAM_WRITE_LEVELS) BALANCE_TARGET_PS=$(BALANCE_TARGET_PS) BALANCE_LATE_PS=$(BALANCE_LATE_PS) BALANCE_EARLY_PS=$(BALANCE_EARLY_PS) GATE_EARLY_PS=$(GATE_EARLY_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) SCAN_HOLD_MARGIN_PS=$(SCAN_HOLD_MARGIN_PS))

$(FLOW_OUT)/cts.odb: $(STAMPS)/cts
	$(call run,cts,env PREVIOUS_DB=$(FLOW_OUT)/place.odb STAGE_DB=$(FLOW_BUILD)/6_tree.odb REPORT_DIR=$(FLOW_BUILD)/reports CORNERS="ss ff" $(OPENROAD) flow/cts.tcl)
	$(call no_unmatched,cts)
	$(call run,cts_scan,$(OPENROAD_PYTHON) flow/scan_reorder.py $(FLOW_BUILD)/6_tree.odb $(FLOW_BUILD)/6_scan.odb $(FLOW_BUILD)/reports/scan_chains_tree.txt $(FLOW_BUILD)/reports/scan_chains.txt)
	@cat $(FLOW_BUILD)/reports/scan_chains_tree.txt
	$(call run,cts_repair,env PREVIOUS_DB=$(FLOW_BUILD)/6_scan.odb STAGE_DB=$(FLOW_BUILD)/6_cts.odb REPORT_DIR=$(FLOW_BUILD)/reports CORNERS="ss ff" $(OPENROAD) flow/cts_repair.tcl)
	$(call no_unmatched,cts_repair)
	$(call run,cts_clock_ss,env PREVIOUS_DB=$(FLOW_BUILD)/6_cts.odb REPORT_DIR=$(FLOW_BUILD)/reports CORNERS=ss $(OPENROAD) scripts/clock_report.tcl)
	$(call run,cts_clock_ff,env PREVIOUS_DB=$(FLOW_BUILD)/6_cts.odb REPORT_DIR=$(FLOW_BUILD)/reports CORNERS=ff $(OPENROAD) scripts/clock_report.tcl)
	$(call run,cts_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(FLOW_BUILD)/6_cts.odb)
	@grep SLVT $(LOGS)/cts_vt.log
	@cat $(FLOW_BUILD)/reports/cts_summary.txt $(FLOW_BUILD)/reports/clock_ss.txt
	cp $(FLOW_BUILD)/6_cts.odb $@

cts: $(FLOW_OUT)/cts.odb

# GLOBAL ROUTE
# Global routing fails on any overflow.
$(STAMPS)/grt: FORCE | $(FLOW_OUT)/cts.odb
	$(call stamp,$(FLOW_OUT)/cts.odb flow/grt.tcl flow/mirror.tcl flow/hold_repair.tcl $(SETUP_FILES),HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) SCAN_HOLD_MARGIN_PS=$(SCAN_HOLD_MARGIN_PS))

$(FLOW_OUT)/grt.odb: $(STAMPS)/grt
	$(call run,grt,env PREVIOUS_DB=$(FLOW_OUT)/cts.odb STAGE_DB=$(FLOW_BUILD)/7_grt.odb GUIDE_FILE=$(FLOW_BUILD)/7_grt.guide REPORT_DIR=$(FLOW_BUILD)/reports CORNERS="ss ff" $(OPENROAD) flow/grt.tcl)
	$(call no_unmatched,grt)
	$(call run,grt_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(FLOW_BUILD)/7_grt.odb)
	@grep -E "^\[INFO GRT-0(096|097)\]|Total overflow|^Total " $(LOGS)/grt.log | tail -4
	@grep SLVT $(LOGS)/grt_vt.log
	@cat $(FLOW_BUILD)/reports/grt_summary.txt
	cp $(FLOW_BUILD)/7_grt.guide $(FLOW_BUILD)/route.guide
	cp $(FLOW_BUILD)/7_grt.odb $@

grt: $(FLOW_OUT)/grt.odb

# DETAILED ROUTE
# The router runs on eight threads whatever NUM_THREADS says, so that its run time stays comparable. The stage stops on
# any router violation, after writing its database for a look.
ROUTE_THREADS := 8

$(STAMPS)/route: FORCE | $(FLOW_OUT)/grt.odb
	$(call stamp,$(FLOW_OUT)/grt.odb $(FLOW_BUILD)/route.guide flow/route.tcl flow/port_registers.tcl scripts/port_window.tcl flow/vt_share.py $(SETUP_FILES),)

$(FLOW_OUT)/route.odb: $(STAMPS)/route
	$(call run,route,env NUM_THREADS=$(ROUTE_THREADS) PREVIOUS_DB=$(FLOW_OUT)/grt.odb STAGE_DB=$(FLOW_BUILD)/8_route.odb STAGE_SPEF=$(FLOW_BUILD)/8_route.spef GUIDE_FILE=$(FLOW_BUILD)/route.guide REPORT_DIR=$(FLOW_BUILD)/reports CORNERS="ss ff" $(OPENROAD) flow/route.tcl)
	$(call run,route_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(FLOW_BUILD)/8_route.odb)
	@grep -E "DRT-0199|Number of violations" $(LOGS)/route.log | tail -2
	@grep SLVT $(LOGS)/route_vt.log
	@cat $(FLOW_BUILD)/reports/route_summary.txt
	$(call run,route_window_ss,env PREVIOUS_DB=$(FLOW_BUILD)/8_route.odb SPEF=$(FLOW_BUILD)/8_route.spef CORNERS=ss $(OPENROAD_SESSION) scripts/port_window.tcl)
	$(call run,route_window_tt,env PREVIOUS_DB=$(FLOW_BUILD)/8_route.odb SPEF=$(FLOW_BUILD)/8_route.spef CORNERS=tt $(OPENROAD_SESSION) scripts/port_window.tcl)
	$(call run,route_window_ff,env PREVIOUS_DB=$(FLOW_BUILD)/8_route.odb SPEF=$(FLOW_BUILD)/8_route.spef CORNERS=ff $(OPENROAD_SESSION) scripts/port_window.tcl)
	@grep -h "^port window" $(LOGS)/route_window_*.log
	cp $(FLOW_BUILD)/8_route.odb $@

route: $(FLOW_OUT)/route.odb

# ECO
# Cells on the paths that miss setup at SS by less than the margin swap to their SLVT twins in place on the routed
# block. The twins share footprint and pin shapes, so no net is routed again and the routed extraction still holds.
# A swap may not take hold at FF below the routed hold step's margin. Shift mode is then timed on the swapped block
# at both corners.
ECO_SETUP_MARGIN ?= 10

$(STAMPS)/eco: FORCE | $(FLOW_OUT)/route.odb
	$(call stamp,$(FLOW_OUT)/route.odb $(FLOW_BUILD)/8_route.spef flow/eco.tcl flow/eco_shift.tcl flow/vt_share.py constraints/tkm_shift.sdc $(SETUP_FILES),ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_FLOOR=$(HOLD_MARGIN))

# One ECO pass: $(1) the stage name, $(2) the block it starts from, $(3) that block's parasitics, $(4) the database it
# writes, $(5) further settings. The swaps are timed in shift mode after them, and the SLVT share is counted.
define eco_pass
	$(call run,$(1),env PREVIOUS_DB=$(2) ROUTE_SPEF=$(3) $(strip ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(5)) STAGE_DB=$(4) REPORT_DIR=$(FLOW_BUILD)/reports CORNERS="ss ff" $(OPENROAD) flow/eco.tcl)
	$(call no_unmatched,$(1))
	$(call run,$(1)_shift,env PREVIOUS_DB=$(4) ROUTE_SPEF=$(3) SDC_FILE=constraints/tkm_shift.sdc STAGE_NAME=$(1)_shift REPORT_DIR=$(FLOW_BUILD)/reports CORNERS="ss ff" $(OPENROAD) flow/eco_shift.tcl)
	$(call no_unmatched,$(1)_shift)
	$(call run,$(1)_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(4))
	@grep -E "^ECO:" $(LOGS)/$(1).log
	@grep SLVT $(LOGS)/$(1)_vt.log
	@cat $(FLOW_BUILD)/reports/$(1)_start_summary.txt $(FLOW_BUILD)/reports/$(1)_summary.txt $(FLOW_BUILD)/reports/$(1)_shift_summary.txt
	@grep WARNING $(LOGS)/$(1)_shift.log || true
	cp $(4) $@
endef

$(FLOW_OUT)/eco.odb: $(STAMPS)/eco
	$(call eco_pass,eco,$(FLOW_OUT)/route.odb,$(FLOW_BUILD)/8_route.spef,$(FLOW_BUILD)/9_eco.odb,ECO_HOLD_FLOOR=$(HOLD_MARGIN))

eco: $(FLOW_OUT)/eco.odb

# ROUTED HOLD
# Endpoints below the hold margin at FF that have setup to spare at SS get an LVT delay cell at the pin, sized so that
# setup stays at the floor or above. Only the new cells are legalized, and only the touched nets are routed again
# (flow/eco_route.tcl) and the block extracted anew. With no endpoint below the margin the ECO block and its
# parasitics pass through as they are; with more than HOLD_MAX_ENDPOINTS the step stops, since hold belongs before
# routing. The margin covers the 4 to 6 ps by which flat timing at a top read hold inside a block worse than the block
# alone, with the 10 ps aim and a picosecond to spare; the floor keeps the ECO's setup margin.
HOLD_MARGIN ?= 11
HOLD_MAX_ENDPOINTS ?= 200
HOLD_SETUP_FLOOR ?= $(ECO_SETUP_MARGIN)

$(STAMPS)/hold: FORCE | $(FLOW_OUT)/eco.odb
	$(call stamp,$(FLOW_OUT)/eco.odb $(FLOW_BUILD)/8_route.spef flow/hold.tcl flow/eco_route.tcl flow/vt_share.py $(SETUP_FILES),HOLD_MARGIN=$(HOLD_MARGIN) HOLD_MAX_ENDPOINTS=$(HOLD_MAX_ENDPOINTS) HOLD_SETUP_FLOOR=$(HOLD_SETUP_FLOOR))

$(FLOW_OUT)/hold.odb: $(STAMPS)/hold
	$(call run,hold,env NUM_THREADS=$(ROUTE_THREADS) PREVIOUS_DB=$(FLOW_OUT)/eco.odb ROUTE_SPEF=$(FLOW_BUILD)/8_route.spef HOLD_MARGIN=$(HOLD_MARGIN) HOLD_MAX_ENDPOINTS=$(HOLD_MAX_ENDPOINTS) HOLD_SETUP_FLOOR=$(HOLD_SETUP_FLOOR) STAGE_DB=$(FLOW_BUILD)/9_hold.odb STAGE_SPEF=$(FLOW_BUILD)/9_hold.spef REPORT_DIR=$(FLOW_BUILD)/reports CORNERS="ss ff" $(OPENROAD) flow/hold.tcl)
	$(call no_unmatched,hold)
	$(call run,hold_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(FLOW_BUILD)/9_hold.odb)
	@grep -E "^HOLD:" $(LOGS)/hold.log
	@grep -E "DRT-0199|ANT-000[12]" $(LOGS)/hold.log | tail -3 || true
	@grep SLVT $(LOGS)/hold_vt.log
	@cat $(FLOW_BUILD)/reports/hold_start_summary.txt $(FLOW_BUILD)/reports/hold_summary.txt
	cp $(FLOW_BUILD)/9_hold.odb $@

hold: $(FLOW_OUT)/hold.odb

# ECO AFTER THE HOLD STEP
# The routed hold step's new cells and wires move setup at SS (its full reroute in r19 took it from +12.9 to -3.3 ps).
# The same in-place SLVT swaps then run on the hold block with its new extraction, and a swap may not take hold at FF
# below the hold step's margin. With setup at the margin or above nothing is swapped and the
# hold block passes through.
$(STAMPS)/hold_eco: FORCE | $(FLOW_OUT)/hold.odb
	$(call stamp,$(FLOW_OUT)/hold.odb $(FLOW_BUILD)/9_hold.spef flow/eco.tcl flow/eco_shift.tcl flow/vt_share.py constraints/tkm_shift.sdc $(SETUP_FILES),ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_FLOOR=$(HOLD_MARGIN))

$(FLOW_OUT)/hold_eco.odb: $(STAMPS)/hold_eco
	$(call eco_pass,hold_eco,$(FLOW_OUT)/hold.odb,$(FLOW_BUILD)/9_hold.spef,$(FLOW_BUILD)/9_hold_eco.odb,ECO_HOLD_FLOOR=$(HOLD_MARGIN) STAGE_NAME=hold_eco)

hold_eco: $(FLOW_OUT)/hold_eco.odb

# FINISH
# Fill goes in last, on the block after the hold step's ECO, the hold block, the ECO block or the routed one as
# FINAL_FROM says, so that the final database, DEF, netlist and GDS all come from one block. The SRAM has no layout of
# its own, so its cell stays empty in the GDS.
FINAL_FROM ?= hold_eco

$(STAMPS)/final: FORCE | $(FLOW_OUT)/$(FINAL_FROM).odb
	$(call stamp,$(FLOW_OUT)/$(FINAL_FROM).odb flow/finish.tcl flow/power_sources.py flow/layout_picture.py \
  flow/unit_map.py flow/picture.py flow/vt_share.py $(SETUP_FILES),FINAL_FROM=$(FINAL_FROM))

$(FLOW_OUT)/final.gds: $(STAMPS)/final
	$(call run,finish,env PREVIOUS_DB=$(FLOW_OUT)/$(FINAL_FROM).odb STAGE_DB=$(FLOW_BUILD)/10_final.odb STAGE_DEF=$(FLOW_BUILD)/10_final.def STAGE_NETLIST=$(FLOW_BUILD)/10_final.v CORNERS=ss $(OPENROAD) flow/finish.tcl)
	$(call run,klayout_tech,python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $(FLOW_BUILD)/klayout.lyt --lef-files $(ASAP7_LEFS) --reference-dir $(FLOW_BUILD))
	$(call run,gds,env GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=tkm -rd in_def=$(FLOW_BUILD)/10_final.def -rd in_files="$(ASAP7_GDS)" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/10_final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -E "^\[ERROR\]" $(LOGS)/gds.log; then echo "gds: stream errors"; exit 1; fi
	$(call run,final_vt,$(OPENROAD_PYTHON) flow/vt_share.py $(FLOW_BUILD)/10_final.odb)
	@grep SLVT $(LOGS)/final_vt.log
	$(call run,power_sources,$(OPENROAD_PYTHON) flow/power_sources.py $(FLOW_BUILD)/10_final.odb $(FLOW_OUT)/power_sources.txt)
	$(call run,final_picture,$(PYTHON_EXE) flow/layout_picture.py $(FLOW_BUILD)/10_final.gds $(FLOW_OUT)/final.png)
	$(call run,final_map,$(OPENROAD_PYTHON) flow/unit_map.py $(FLOW_BUILD)/10_final.odb $(FLOW_BUILD)/reports/final_units.txt)
	$(call run,final_map_picture,$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/reports/final_units.txt $(FLOW_OUT)/final_units.png 600)
	cp $(FLOW_BUILD)/10_final.odb $(FLOW_OUT)/final.odb
	cp $(FLOW_BUILD)/10_final.def $(FLOW_OUT)/final.def
	cp $(FLOW_BUILD)/10_final.v $(FLOW_OUT)/final.v
	cp $(FLOW_BUILD)/10_final.gds $@

final: $(FLOW_OUT)/final.gds

# HAND-OFF VIEWS
# Each timing model is written in a session of its own corner, from an SDC without the driving cell. The abstract is
# checked in the build folder and copied out only when the monitor keep-out is clear and nothing lies above M7. Both
# grades take their timing models and mode constraints from the same routed block: tkm at 941 ps and tkm_1200 at
# 833 ps.
VIEW_DIR ?= build/views
TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
GRADES := tkm:941 tkm_1200:833

define grade_views
	$(call run,views_$(1)_ss,env CORE_PERIOD_PS=$(2) VIEW_NAME=$(1) PREVIOUS_DB=$(FLOW_OUT)/final.odb STAGE_SPEF=$(VIEW_DIR)/tkm.spef VIEW_DIR=$(VIEW_DIR) SDC_FILE=$(FLOW_BUILD)/views/tkm_func_model.sdc CORNERS=ss $(OPENROAD_SESSION) flow/views_timing.tcl)
	$(call run,views_$(1)_ff,env CORE_PERIOD_PS=$(2) VIEW_NAME=$(1) PREVIOUS_DB=$(FLOW_OUT)/final.odb STAGE_SPEF=$(VIEW_DIR)/tkm.spef VIEW_DIR=$(VIEW_DIR) SDC_FILE=$(FLOW_BUILD)/views/tkm_func_model.sdc CORNERS=ff $(OPENROAD_SESSION) flow/views_timing.tcl)
	$(call run,views_$(1)_sdc_func,env CORE_PERIOD_PS=$(2) PREVIOUS_DB=$(FLOW_OUT)/final.odb STAGE_SPEF=$(VIEW_DIR)/tkm.spef VIEW_SDC=$(VIEW_DIR)/$(1)_func.sdc SDC_FILE=constraints/tkm_func.sdc CORNERS=ss $(OPENROAD_SESSION) flow/views_sdc.tcl)
	$(call run,views_$(1)_sdc_shift,env CORE_PERIOD_PS=$(2) PREVIOUS_DB=$(FLOW_OUT)/final.odb STAGE_SPEF=$(VIEW_DIR)/tkm.spef VIEW_SDC=$(VIEW_DIR)/$(1)_shift.sdc SDC_FILE=constraints/tkm_shift.sdc CORNERS=ss $(OPENROAD_SESSION) flow/views_sdc.tcl)

endef

views: $(FLOW_OUT)/final.gds flow/views_physical.tcl flow/views_timing.tcl flow/views_sdc.tcl flow/views_header.tcl \
  scripts/check_abstract.py
	@mkdir -p $(VIEW_DIR) $(FLOW_BUILD)/views
	grep -v set_driving_cell constraints/tkm_func.sdc > $(FLOW_BUILD)/views/tkm_func_model.sdc
	$(call run,views_physical,env PREVIOUS_DB=$(FLOW_OUT)/final.odb VIEW_DIR=$(VIEW_DIR) ABSTRACT_LEF=$(FLOW_BUILD)/views/tkm.lef CORNERS=ss $(OPENROAD_SESSION) flow/views_physical.tcl)
	@grep "keep-out" $(LOGS)/views_physical.log
	$(call run,views_abstract,$(OPENROAD_PYTHON) scripts/check_abstract.py --tech $(TECH_LEF) $(FLOW_BUILD)/views/tkm.lef)
	@grep -E "^(PASS|FAIL)" $(LOGS)/views_abstract.log
	cp $(FLOW_BUILD)/views/tkm.lef $(VIEW_DIR)/tkm.lef
	$(foreach grade,$(GRADES),$(call grade_views,$(word 1,$(subst :, ,$(grade))),$(word 2,$(subst :, ,$(grade)))))
	cp $(FLOW_OUT)/final.gds $(VIEW_DIR)/tkm.gds
	@for view in tkm.gds tkm.lef tkm.v tkm.spef $(COMMITTED_VIEWS); do \
	  test -s $(VIEW_DIR)/$$view || { echo "views: $$view missing"; exit 1; }; done
	@ls -l $(VIEW_DIR)

.PHONY: check-abstract check-abstract-1.3 views-update views-arcs check-spares

check-abstract:
	$(OPENROAD_PYTHON) scripts/check_abstract.py --tech $(TECH_LEF) $(VIEW_DIR)/tkm.lef

# COMMITTED VIEWS
# The abstract, the timing models and the mode constraints are kept in views/, and signoff compares them with every
# new build. GDS, netlist and SPEF are only built.
COMMITTED_VIEWS := tkm.lef tkm_ss.lib tkm_ff.lib tkm_func.sdc tkm_shift.sdc tkm_1200_ss.lib tkm_1200_ff.lib \
  tkm_1200_func.sdc tkm_1200_shift.sdc

views-update: check-abstract
	@for view in $(COMMITTED_VIEWS); do \
	  test -s $(VIEW_DIR)/$$view || { echo "views-update: $$view missing, run make views first"; exit 1; }; done
	@mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) views/

# ARC TABLE
# The timing models' port arcs next to the routed block's own timing of the same ports, one corner a session.
views-arcs:
	$(foreach grade,tkm tkm_1200,python3 scripts/view_arcs.py --database $(FLOW_OUT)/final.odb --spef $(VIEW_DIR)/tkm.spef \
	  --sdc $(VIEW_DIR)/$(grade)_func.sdc --model ss $(VIEW_DIR)/$(grade)_ss.lib --model ff $(VIEW_DIR)/$(grade)_ff.lib \
	  --work $(FLOW_BUILD)/views/arcs_$(grade) &&) true

# ABSTRACT AGAINST RELEASE 1.3
# The reference is the 1.3 abstract as committed in tests/cases, so that the check needs nothing but the checkout.
ABSTRACT_REFERENCE := tests/cases/tkm_1.3.lef

check-abstract-1.3:
	python3 scripts/compare_abstract.py $(VIEW_DIR)/tkm.lef $(ABSTRACT_REFERENCE)

# FLOORPLAN CHECK
check-floorplan: $(FLOW_OUT)/place.odb
	$(call run,check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_OUT)/floorplan.odb --placed $(FLOW_OUT)/place.odb)
	@grep -E "^(PASS|FAIL)|passed|failed" $(LOGS)/check_floorplan.log

# SPARE COVERAGE
# Every placed logic cell must lie within 11 um of a spare group.
check-spares: $(FLOW_OUT)/place.odb
	$(call run,check_spares,$(OPENROAD_PYTHON) scripts/find_spares.py coverage $(FLOW_OUT)/place.odb --limit 11)
	@grep -E "^(spare groups|worst|cells beyond|PASS|FAIL)" $(LOGS)/check_spares.log

ci-flow: check-floorplan check-spares

clean-flow:
	rm -rf $(FLOW_BUILD) $(FLOW_OUT)
