# Top level

# The partition enters as its abstract, so its RTL stays out of the top's synthesis.
picrite_RTL := rtl/picrite_pkg.sv $(filter-out rtl/picrite_pkg.sv rtl/picrite_cluster%.sv rtl/picrite_sram_256x32.sv, \
	$(sort $(wildcard rtl/picrite*.sv)))
picrite_SDC := constraints/picrite.sdc
picrite_FLOORPLAN_TCL := flow/top_floorplan.tcl
picrite_PDN_TCL := flow/top_pdn.tcl
picrite_PLACE_TCL := flow/top_place.tcl
# The rules check reads the partition's settings beside the top's
picrite_PARTITION_SETTINGS := flow/settings_picrite_cluster.tcl

# Floorplan check of a placed level
.PHONY: check_floorplan
check_floorplan: $(BUILD)/4_place.odb
	$(call fresh_temporary,check_floorplan) python3 scripts/check_floorplan.py --level $(LEVEL) --db $< \
		--settings flow/settings_$(LEVEL).tcl --pins flow/picrite.pins

# Floorplan check on a bad partition, which must fail
CASE_DIR := build/picrite_cases
.PHONY: check_floorplan_case
check_floorplan_case:
	@mkdir -p $(CASE_DIR)
	$(call fresh_temporary,check_floorplan_case) CASE_DIR=$(CASE_DIR) openroad -no_init -no_splash -exit \
		tests/cases/floorplan_bad.tcl > $(CASE_DIR)/floorplan_bad.log 2>&1
	@if TMPDIR=$(call temporary_folder,check_floorplan_case) python3 scripts/check_floorplan.py --level picrite_cluster \
		--db $(CASE_DIR)/floorplan_bad.odb --settings flow/settings_picrite_cluster.tcl; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@if TMPDIR=$(call temporary_folder,check_floorplan_case) python3 scripts/check_floorplan.py --level picrite_cluster \
		--db $(CASE_DIR)/missing.odb --settings flow/settings_picrite_cluster.tcl; then \
		echo "check_floorplan passed a missing database"; exit 1; fi
	@echo "check_floorplan failed both bad inputs, as it must"

ifeq ($(LEVEL),picrite)

# Partition abstract
# The LEF and the SS view come from one session, and the TT and FF views each from a session of their
# own, so that every view holds its own corner alone.
# Point PARTITION_DB at a stand-in to work before the partition is placed.
PARTITION_DB ?= build/picrite_cluster/4_place.odb
ABSTRACT_DIR := $(BUILD)/abstract
# Each corner's session also writes the flow's copy of its view, flow_picrite_cluster_CORNER.lib, which
# differs only in a tighter input slew limit (flow/top_abstract.tcl); the top's stages read the copies,
# and sign-off and the hand-off views the others.
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/picrite_cluster.lef \
	$(foreach corner,ss tt ff,$(ABSTRACT_DIR)/picrite_cluster_$(corner).lib $(ABSTRACT_DIR)/flow_picrite_cluster_$(corner).lib)
ABSTRACT_INSERTIONS := $(foreach corner,ss tt ff,$(ABSTRACT_DIR)/picrite_cluster_$(corner)_insertion.txt)
ABSTRACT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
	$(KIT_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
	$(KIT_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
	$(KIT_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
	$(KIT_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib))
ABSTRACT_STAMPS := $(foreach corner,ss tt ff,$(STAMPS)/abstract_$(corner))
ABSTRACT_RUN = ABSTRACT_SOURCE=$(PARTITION_DB) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	SDC_FILE=constraints/picrite_cluster.sdc LEVEL=picrite_cluster

.PHONY: abstract

abstract: $(ABSTRACT_VIEWS) $(ABSTRACT_INSERTIONS)

# Stamp each corner's session
# The stamp hashes the partition's database, the SDC and what flow/top_abstract.tcl reads, found in the
# session's own environment, so a new date alone on any of them leaves the views alone.
$(ABSTRACT_STAMPS): $(STAMPS)/abstract_%: $(PARTITION_DB) $(ABSTRACT_LIBS) FORCE
	@$(ABSTRACT_RUN) scripts/stamp.sh $@ "$(NUM_THREADS) $(KIT) $(ABSTRACT_RUN) ABSTRACT_CORNER=$*" \
		--stage flow/top_abstract.tcl $(PARTITION_DB) constraints/picrite_cluster.sdc

$(ABSTRACT_DIR)/picrite_cluster.lef $(ABSTRACT_DIR)/picrite_cluster_ss.lib $(ABSTRACT_DIR)/flow_picrite_cluster_ss.lib \
		$(ABSTRACT_DIR)/picrite_cluster_ss_insertion.txt &: $(STAMPS)/abstract_ss
	$(call run_stage,0_abstract_ss,$(ABSTRACT_RUN) ABSTRACT_CORNER=ss $(OPENROAD) flow/top_abstract.tcl)

$(ABSTRACT_DIR)/picrite_cluster_%.lib $(ABSTRACT_DIR)/flow_picrite_cluster_%.lib \
		$(ABSTRACT_DIR)/picrite_cluster_%_insertion.txt: $(STAMPS)/abstract_%
	$(call run_stage,0_abstract_$*,$(ABSTRACT_RUN) ABSTRACT_CORNER=$* $(OPENROAD) flow/top_abstract.tcl)

# Synthesis reads the SS view as a black box, and the floorplan the LEF and the pin order; the clock
# insertions, which the clock tree reads, are made with them.
picrite_INPUTS := $(ABSTRACT_VIEWS) $(ABSTRACT_INSERTIONS) flow/top_views.tcl flow/picrite.pins
$(STAMPS)/synth $(STAMPS)/floorplan: $(picrite_INPUTS)

# Back end of the top
# The Makefile's stage rules from scan to final run these scripts at this level, so the top's stages
# are the partition's goals: make final LEVEL=picrite.
picrite_SCAN_TCL := flow/top_scan.tcl
picrite_CTS_TCL := flow/top_cts.tcl
picrite_GRT_TCL := flow/top_grt.tcl
picrite_DRT_TCL := flow/top_drt.tcl
picrite_FINAL_TCL := flow/top_final.tcl
picrite_LOG_CHECKED := 4_1_scan 4_2_cts 5_1_grt
# The routed top takes both ECO passes by default
picrite_ECO := 2

# Stream out
# The partition's own GDS is merged in when it exists; until then its LEF abstract stands in, streamed
# as a cell of its own. The SRAMs, the top's and the partition's, have no layout and stay empty cells.
PARTITION_GDS := $(wildcard build/picrite_cluster/6_final.gds)
picrite_LEFS = $(KIT_LEFS) $(KIT)/lef/fakeram_256x128.lef $(ABSTRACT_DIR)/picrite_cluster.lef
picrite_GDS = $(KIT_GDS) $(or $(PARTITION_GDS),$(BUILD)/picrite_cluster_abstract.gds)

$(BUILD)/picrite_cluster_abstract.gds: $(ABSTRACT_DIR)/picrite_cluster.lef $(BUILD)/klayout.lyt flow/top_abstract_gds.py
	$(call fresh_temporary,abstract_gds) klayout -zz -r flow/top_abstract_gds.py -rd tech_file=$(BUILD)/klayout.lyt \
		-rd lef=$< -rd out_file=$@

# Flat timing across both levels, from their final netlists and parasitics
$(BUILD)/flat_timing/summary.rpt: $(BUILD)/6_final.odb scripts/flat_timing.tcl $(picrite_SDC) \
		build/picrite_cluster/6_final.v build/picrite_cluster/6_final.spef
	$(call fresh_temporary,flat_timing) sta -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat

flat: $(BUILD)/flat_timing/summary.rpt

endif
