# METAL-ONLY ECO REHEARSAL
# One spare BUFx4 takes over the nearer half of the loads of a buffer with setup to spare (flow/eco_metal.tcl), on a
# copy of the final block in ECO_DIR. The final block and its extraction stay as they are. The ECO starts from the
# final block's own parasitics, which come from the hold step when the final block was built from it. Without them
# the script extracts the block first.
ECO_DIR ?= build/eco
ECO_START ?= $(FLOW_OUT)/final.odb
ECO_START_SPEF ?= $(wildcard $(if $(filter hold hold_eco,$(FINAL_FROM)),$(FLOW_BUILD)/9_hold.spef,$(FLOW_BUILD)/8_route.spef))
ECO_SIGNOFF_OUT ?= build/signoff/eco

.PHONY: eco-metal eco-gds eco-rehearsal

eco-metal:
	@test -s $(ECO_START) || { echo "eco-metal: no routed block $(ECO_START), run make final first"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@rm -f $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco.spef $(ECO_DIR)/eco.gds
	$(call run,eco_metal,env PREVIOUS_DB=$(ECO_START) PREVIOUS_SPEF=$(ECO_START_SPEF) ECO_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR) CORNERS="ss ff" $(OPENROAD) flow/eco_metal.tcl)
	$(call no_unmatched,eco_metal)
	@grep -E "^ECO( ROUTE)?:" $(LOGS)/eco_metal.log

# The GDS is streamed as in the final stage, with the layer file generated for the ECO folder, since its LEF paths
# count from the DEF's folder.
eco-gds: eco-metal
	@rm -f $(ECO_DIR)/eco.gds
	$(call run,eco_klayout_tech,python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $(ECO_DIR)/klayout.lyt --lef-files $(ASAP7_LEFS) --reference-dir $(ECO_DIR))
	$(call run,eco_gds,env GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=tkm -rd in_def=$(ECO_DIR)/eco.def -rd in_files="$(ASAP7_GDS)" -rd seal_file="" -rd out_file=$(ECO_DIR)/eco.gds -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -E "^\[ERROR\]" $(LOGS)/eco_gds.log; then echo "eco_gds: stream errors"; exit 1; fi
	@test -s $(ECO_DIR)/eco.gds || { echo "eco_gds: no $(ECO_DIR)/eco.gds"; exit 1; }

# The sign-off configuration holds the frozen start and the ECO block's files (signoff/tkm_1200_rehearsal.toml).
eco-rehearsal: eco-gds
	signoff run signoff/tkm_1200_rehearsal.toml --only logic,timing,layout,decks -j $(NUM_THREADS) --out $(ECO_SIGNOFF_OUT) \
	  -D flow_out=$(FLOW_OUT) -D eco_dir=$(ECO_DIR) -D eco_start=$(ECO_START)
