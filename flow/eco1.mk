# FUNCTIONAL ECO OF RELEASE 1.3
# The 1.2 sources stay as they are. The RTL and bench patches in eco/ are applied to a copy in ECO1_DIR, whose RTL is
# synthesized with the base's script as the reference of the ECO'd block.
ECO1_DIR ?= build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/tkm_regs.patch eco/tkm_tb.patch eco/tkm_xcheck_tb.patch
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-sources eco1-synth

# PATCHED SOURCES
# The copy is replaced only when its content changes, so that the synthesis stamp stays.
eco1-sources:
	@rm -rf $(ECO1_SRC).new
	@mkdir -p $(ECO1_SRC).new
	cp -r rtl tb $(ECO1_SRC).new/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC).new -i $(CURDIR)/$$patch || { echo "eco1-sources: $$patch does not apply"; exit 1; }; \
	done
	@if diff -r -q $(ECO1_SRC).new $(ECO1_SRC) > /dev/null 2>&1; then rm -rf $(ECO1_SRC).new; \
	else rm -rf $(ECO1_SRC); mv $(ECO1_SRC).new $(ECO1_SRC); echo "eco1-sources: patched copy in $(ECO1_SRC)"; fi

# REFERENCE SYNTHESIS
$(STAMPS)/eco1_synth: eco1-sources FORCE
	$(call stamp,$(ECO1_RTL_FILES) flow/synth.tcl flow/vt_share.py,SORT_DEPTH=$(SORT_DEPTH) CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(ECO1_DIR)/synth.v: $(STAMPS)/eco1_synth
	@mkdir -p $(FLOW_BUILD)/eco1_synth
	$(call run,eco1_synth,env SYNTH_DIR=$(FLOW_BUILD)/eco1_synth SYNTH_NETLIST=$(FLOW_BUILD)/eco1_synth/synth.v RTL_FILES="$(ECO1_RTL_FILES)" yosys -c flow/synth.tcl)
	$(call run,eco1_synth_vt,python3 flow/vt_share.py $(FLOW_BUILD)/eco1_synth/synth.v)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ cells$$|Chip area" $(FLOW_BUILD)/eco1_synth/stat.txt
	cp $(FLOW_BUILD)/eco1_synth/synth.v $@

eco1-synth: $(ECO1_DIR)/synth.v

# START CHECK
# [frozen] compares the ECO only with the base rebuilt in the same run, so the start is also held to the digest of
# the released 1.2 block (every instance's master, place and orientation).
ECO1_START := $(FLOW_OUT)/final.odb
ECO1_START_SPEF := $(FLOW_BUILD)/9_hold.spef
ECO1_DIGEST := eco/base_r22.digest

.PHONY: eco1-start eco1-judge eco1 eco1-gds eco1-views eco1-views-update eco1-views-arcs eco1-checks check-eco1-scan check-eco1-abstract \
  check-eco1-spares check-eco1-x check-eco1-targets

$(STAMPS)/eco1_start: FORCE | $(FLOW_OUT)/final.gds
	$(call stamp,$(ECO1_START) $(ECO1_DIGEST) scripts/base_digest.py,)

$(ECO1_DIR)/start_check.txt: $(STAMPS)/eco1_start
	@mkdir -p $(ECO1_DIR)
	$(call run,eco1_start,$(OPENROAD_PYTHON) scripts/base_digest.py check $(ECO1_START) $(ECO1_DIGEST))
	@grep -E "^(PASS|FAIL)" $(LOGS)/eco1_start.log
	cp $(LOGS)/eco1_start.log $@

eco1-start: $(ECO1_DIR)/start_check.txt

# PLAN
# Taps, spares and the scan chain link of the patch, found on the start block (flow/eco_plan.py).
$(STAMPS)/eco1_plan: FORCE | $(ECO1_DIR)/start_check.txt
	$(call stamp,$(ECO1_START) $(FLOW_BUILD)/reports/scan_chains.txt eco/tkm_error.eco flow/eco_plan.py scripts/find_spares.py,)

$(ECO1_DIR)/plan/plan.txt: $(STAMPS)/eco1_plan
	@mkdir -p $(ECO1_DIR)/plan
	$(call run,eco1_plan,$(OPENROAD_PYTHON) flow/eco_plan.py $(ECO1_START) eco/tkm_error.eco --chains $(FLOW_BUILD)/reports/scan_chains.txt --out $(ECO1_DIR)/plan)
	@grep -E "^(patch|scan):" $(LOGS)/eco1_plan.log
	cp $(ECO1_DIR)/plan/scan_chains.txt $(ECO1_DIR)/scan_chains.txt

# ROUTED PATCH
# ECO_JUDGE_ONLY=1 stops after the judgement at global route (make eco1-judge).
$(STAMPS)/eco1: FORCE | $(ECO1_DIR)/plan/plan.txt
	$(call stamp,$(ECO1_START) $(ECO1_START_SPEF) $(ECO1_DIR)/plan/plan.txt flow/eco1.tcl flow/eco_route.tcl $(SETUP_FILES),)

$(ECO1_DIR)/eco.odb: $(STAMPS)/eco1
	@rm -f $@ $(ECO1_DIR)/eco.def $(ECO1_DIR)/eco.v $(ECO1_DIR)/eco.spef
	$(call run,eco1,env PREVIOUS_DB=$(ECO1_START) PREVIOUS_SPEF=$(ECO1_START_SPEF) ECO_DIR=$(ECO1_DIR) ECO_PLAN=$(ECO1_DIR)/plan/plan.txt CORNERS="ss ff" $(OPENROAD) flow/eco1.tcl)
	$(call no_unmatched,eco1)
	@grep -E "^ECO1( ROUTE)?:|^ECO ROUTE:" $(LOGS)/eco1.log

eco1-judge: $(ECO1_DIR)/plan/plan.txt
	$(call run,eco1_judge,env PREVIOUS_DB=$(ECO1_START) PREVIOUS_SPEF=$(ECO1_START_SPEF) ECO_DIR=$(ECO1_DIR)/judge ECO_PLAN=$(ECO1_DIR)/plan/plan.txt ECO_JUDGE_ONLY=1 CORNERS="ss ff" $(OPENROAD) flow/eco1.tcl)
	@cat $(ECO1_DIR)/judge/eco1_judge.txt

eco1: $(ECO1_DIR)/eco.odb

# GDS AND PICTURES
# Streamed as in the final stage, with the layer file generated for the ECO folder, since its LEF paths count from
# the DEF's folder.
$(ECO1_DIR)/eco.gds: $(ECO1_DIR)/eco.odb flow/layout_picture.py
	$(call run,eco1_klayout_tech,python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $(ECO1_DIR)/klayout.lyt --lef-files $(ASAP7_LEFS) --reference-dir $(ECO1_DIR))
	$(call run,eco1_gds,env GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=tkm -rd in_def=$(ECO1_DIR)/eco.def -rd in_files="$(ASAP7_GDS)" -rd seal_file="" -rd out_file=$(ECO1_DIR)/eco_new.gds -rd tech_file=$(ECO1_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -E "^\[ERROR\]" $(LOGS)/eco1_gds.log; then echo "eco1_gds: stream errors"; exit 1; fi
	$(call run,eco1_picture,$(PYTHON_EXE) flow/layout_picture.py $(ECO1_DIR)/eco_new.gds $(ECO1_DIR)/eco.png)
	$(call run,eco1_corner_picture,$(PYTHON_EXE) flow/layout_picture.py $(ECO1_DIR)/eco_new.gds $(ECO1_DIR)/eco_corner.png --window $(ECO1_PICTURE_WINDOW) --marks $(ECO1_DIR)/eco1_marks.txt)
	mv $(ECO1_DIR)/eco_new.gds $@

# The register file's corner, with the used spares marked.
ECO1_PICTURE_WINDOW ?= 0 88 50 121

eco1-gds: $(ECO1_DIR)/eco.gds

# HAND-OFF VIEWS
# As for the base, from the ECO'd block: its own abstract, whose obstructions come from its routed shapes, and the
# timing models and mode constraints of both grades, each corner in a session of its own.
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_GRADES := tkm_eco1:941 tkm_1200_eco1:833
ECO1_COMMITTED_VIEWS := tkm_eco1.lef tkm_eco1_ss.lib tkm_eco1_ff.lib tkm_eco1_func.sdc tkm_eco1_shift.sdc \
  tkm_1200_eco1_ss.lib tkm_1200_eco1_ff.lib tkm_1200_eco1_func.sdc tkm_1200_eco1_shift.sdc

define eco1_grade_views
	$(call run,eco1_views_$(1)_ss,env CORE_PERIOD_PS=$(2) VIEW_NAME=$(1) PREVIOUS_DB=$(ECO1_DIR)/eco.odb STAGE_SPEF=$(ECO1_VIEWS)/tkm.spef VIEW_DIR=$(ECO1_VIEWS) SDC_FILE=$(FLOW_BUILD)/views/tkm_func_model.sdc CORNERS=ss $(OPENROAD_SESSION) flow/views_timing.tcl)
	$(call run,eco1_views_$(1)_ff,env CORE_PERIOD_PS=$(2) VIEW_NAME=$(1) PREVIOUS_DB=$(ECO1_DIR)/eco.odb STAGE_SPEF=$(ECO1_VIEWS)/tkm.spef VIEW_DIR=$(ECO1_VIEWS) SDC_FILE=$(FLOW_BUILD)/views/tkm_func_model.sdc CORNERS=ff $(OPENROAD_SESSION) flow/views_timing.tcl)
	$(call run,eco1_views_$(1)_sdc_func,env CORE_PERIOD_PS=$(2) PREVIOUS_DB=$(ECO1_DIR)/eco.odb STAGE_SPEF=$(ECO1_VIEWS)/tkm.spef VIEW_SDC=$(ECO1_VIEWS)/$(1)_func.sdc SDC_FILE=constraints/tkm_func.sdc CORNERS=ss $(OPENROAD_SESSION) flow/views_sdc.tcl)
	$(call run,eco1_views_$(1)_sdc_shift,env CORE_PERIOD_PS=$(2) PREVIOUS_DB=$(ECO1_DIR)/eco.odb STAGE_SPEF=$(ECO1_VIEWS)/tkm.spef VIEW_SDC=$(ECO1_VIEWS)/$(1)_shift.sdc SDC_FILE=constraints/tkm_shift.sdc CORNERS=ss $(OPENROAD_SESSION) flow/views_sdc.tcl)

endef

eco1-views: $(ECO1_DIR)/eco.gds
	@mkdir -p $(ECO1_VIEWS) $(FLOW_BUILD)/views
	grep -v set_driving_cell constraints/tkm_func.sdc > $(FLOW_BUILD)/views/tkm_func_model.sdc
	$(call run,eco1_views_physical,env PREVIOUS_DB=$(ECO1_DIR)/eco.odb VIEW_DIR=$(ECO1_VIEWS) ABSTRACT_LEF=$(FLOW_BUILD)/views/tkm_eco1.lef CORNERS=ss $(OPENROAD_SESSION) flow/views_physical.tcl)
	$(call run,eco1_views_abstract,$(OPENROAD_PYTHON) scripts/check_abstract.py --tech $(TECH_LEF) $(FLOW_BUILD)/views/tkm_eco1.lef)
	@grep -E "^(PASS|FAIL)" $(LOGS)/eco1_views_abstract.log
	cp $(FLOW_BUILD)/views/tkm_eco1.lef $(ECO1_VIEWS)/tkm_eco1.lef
	$(foreach grade,$(ECO1_GRADES),$(call eco1_grade_views,$(word 1,$(subst :, ,$(grade))),$(word 2,$(subst :, ,$(grade)))))
	cp $(ECO1_DIR)/eco.gds $(ECO1_VIEWS)/tkm_eco1.gds
	@for view in tkm_eco1.gds tkm.v tkm.spef $(ECO1_COMMITTED_VIEWS); do \
	  test -s $(ECO1_VIEWS)/$$view || { echo "eco1-views: $$view missing"; exit 1; }; done

eco1-views-update:
	@for view in $(ECO1_COMMITTED_VIEWS); do \
	  test -s $(ECO1_VIEWS)/$$view || { echo "eco1-views-update: $$view missing, run make eco1-views first"; exit 1; }; done
	cp $(addprefix $(ECO1_VIEWS)/,$(ECO1_COMMITTED_VIEWS)) views/

# OWN CHECKS OF THE ECO'D BLOCK
check-eco1-scan: $(ECO1_DIR)/eco.odb
	python3 scripts/scan_shift.py --netlist $(ECO1_DIR)/eco.v --chains $(ECO1_DIR)/scan_chains.txt --work build/checks/eco1_scan

check-eco1-abstract:
	python3 scripts/compare_abstract.py $(ECO1_VIEWS)/tkm_eco1.lef views/tkm.lef

check-eco1-spares: $(ECO1_DIR)/eco.odb
	$(OPENROAD_PYTHON) scripts/find_spares.py coverage $(ECO1_DIR)/eco.odb --limit 11 --free

# The four-state reset simulation on the patched RTL and its synthesis, as for the base, and the targets that signoff does not measure on
# the ECO'd block.
check-eco1-x: eco1-synth
	XCHECK_WORK=build/checks/eco1_xcheck XCHECK_BENCH=$(ECO1_SRC)/tb/tkm_xcheck_tb.sv scripts/xcheck.sh rtl eco/design.json
	XCHECK_WORK=build/checks/eco1_xcheck XCHECK_BENCH=$(ECO1_SRC)/tb/tkm_xcheck_tb.sv scripts/xcheck.sh netlist $(ECO1_DIR)/synth.v

check-eco1-targets: $(ECO1_DIR)/eco.odb
	$(OPENROAD_PYTHON) scripts/targets.py $(ECO1_DIR)/eco.odb --floorplan $(FLOW_OUT)/floorplan.odb --spef $(ECO1_DIR)/eco.spef --work build/checks/eco1_targets

eco1-checks: check-eco1-scan check-eco1-abstract check-eco1-spares check-eco1-x check-eco1-targets

# ARC TABLE
# The ECO'd block's models next to its own timing of the same ports, one corner a session, as make views-arcs.
eco1-views-arcs:
	$(foreach grade,tkm_eco1 tkm_1200_eco1,python3 scripts/view_arcs.py --database $(ECO1_DIR)/eco.odb --spef $(ECO1_VIEWS)/tkm.spef \
	  --sdc $(ECO1_VIEWS)/$(grade)_func.sdc --model ss $(ECO1_VIEWS)/$(grade)_ss.lib --model ff $(ECO1_VIEWS)/$(grade)_ff.lib \
	  --work $(FLOW_BUILD)/views/arcs_$(grade) &&) true
