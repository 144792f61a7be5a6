# Implementation flow

LEVEL ?= picrite_cluster
NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

KIT := $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# Cluster partition sources
picrite_cluster_RTL := rtl/picrite_pkg.sv rtl/picrite_clock_gate.sv rtl/picrite_sram_256x32.sv \
	$(sort $(wildcard rtl/picrite_cluster*.sv))
picrite_cluster_SDC := constraints/picrite_cluster.sdc

# Top level, where present
-include flow/top.mk

RTL := $($(LEVEL)_RTL)
SDC := $($(LEVEL)_SDC)
SETTINGS := flow/settings_$(LEVEL).tcl
SYNTH_TCL := $(or $($(LEVEL)_SYNTH_TCL),flow/synth.tcl)
FLOORPLAN_TCL := $(or $($(LEVEL)_FLOORPLAN_TCL),flow/floorplan.tcl)
PDN_TCL := $(or $($(LEVEL)_PDN_TCL),flow/pdn.tcl)
PLACE_TCL := $(or $($(LEVEL)_PLACE_TCL),flow/place.tcl)
SCAN_TCL := $(or $($(LEVEL)_SCAN_TCL),flow/scan_stitch.tcl)
CTS_TCL := $(or $($(LEVEL)_CTS_TCL),flow/cts.tcl)
GRT_TCL := $(or $($(LEVEL)_GRT_TCL),flow/grt.tcl)
DRT_TCL := $(or $($(LEVEL)_DRT_TCL),flow/drt.tcl)
FINAL_TCL := $(or $($(LEVEL)_FINAL_TCL),flow/final.tcl)

export LEVEL NUM_THREADS FLOW_HOME KIT_DIR
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL)
export SDC_FILE := $(SDC)

# Kit Liberty, unzipped at run time
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
	$(KIT_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
	$(KIT_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
	$(KIT_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
	$(KIT_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib))

$(KIT_DIR)/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp
	mv $@.tmp $@

# Temporary folder of one tool step: $(call fresh_temporary,NAME) COMMAND
# Yosys keeps ABC's Liberty cache in TMPDIR, and of two synthesis runs that shared /tmp one read its
# Liberty without the cache. Each tool step runs with a folder of its own build, emptied first, so that
# no run reads what another left there. The folder lies under /tmp, named by a hash of the build
# folder's absolute path, because ABC hung once with TMPDIR in the build folder (43 characters): its
# output written, it waited on its input pipe for 37 minutes. The sign-off command gives ABC /tmp for
# the same reason. The partition's synthesis with a TMPDIR of 180 characters wrote the same netlist as
# with /tmp.
BUILD_KEY := $(shell printf %s $(abspath $(BUILD)) | md5sum | cut -c1-8)
temporary_folder = /tmp/picrite-$(BUILD_KEY)/$(1)
fresh_temporary = rm -rf $(call temporary_folder,$(1)); mkdir -p $(call temporary_folder,$(1)); \
	TMPDIR=$(call temporary_folder,$(1))

# Run one stage: $(call run_stage,NAME,COMMAND)
# Each stage logs to build/LEVEL/NAME.log and adds its wall time to stage_times.txt.
define run_stage
	@mkdir -p $(BUILD)
	@echo "== $(LEVEL) $(1): $(NUM_THREADS) threads"
	@start=$$(date +%s); \
	$(call fresh_temporary,$(1)) $(2) 2>&1 | tee $(BUILD)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt
endef

# Check a stage's log, at the levels that list the stage in LOG_CHECKED
LOG_CHECKED := $($(LEVEL)_LOG_CHECKED)
log_check = $(if $(filter $(1),$(LOG_CHECKED)),scripts/stage_log_check.sh $(BUILD)/$(1).log)

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
# Stage inputs
# A stage is redone when the content of its inputs changes. The makefiles are
# not among them, so that a new goal does not rebuild the block; what a rule
# passes to its stage stands in STAMP_TEXT. Each stamp hashes its stage script
# with the scripts it sources and only the settings values they name
# (scripts/stage_inputs.tcl), so an edit reruns from the first stage that
# reads it.
STAMP_TEXT = $(LEVEL) $(NUM_THREADS) $(KIT) $(RTL) $(SDC)

.PHONY: synth floorplan pdn place image clean clean_kit FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
image: $(BUILD)/4_place.png

# Synthesis
$(STAMPS)/synth: $(KIT_LIBS) FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage $(SYNTH_TCL) $(RTL)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,1_synth,yosys -q -l $(BUILD)/1_synth.yosys.log -c $(SYNTH_TCL))

# Floorplan, scan flops, rules and taps
$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage $(FLOORPLAN_TCL) $< $(SDC)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOORPLAN_TCL))

# Power grid
$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage $(PDN_TCL) $<

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,3_pdn,$(OPENROAD) $(PDN_TCL))

# Placement
$(STAMPS)/place: $(BUILD)/3_pdn.odb FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage $(PLACE_TCL) $< $(SDC)

$(BUILD)/4_place.odb: $(STAMPS)/place
	$(call run_stage,4_place,$(OPENROAD) $(PLACE_TCL))
	scripts/stage_log_check.sh $(BUILD)/4_place.log

# Picture of the placed block
$(BUILD)/4_place.png: $(BUILD)/4_place.odb scripts/layout_image.py
	$(call fresh_temporary,4_place_image) klayout -zz -r scripts/layout_image.py -rd def=$(BUILD)/4_place.def \
		-rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram7_256x32.lef" \
		-rd png=$@

# Scan chains, stitched by location
$(STAMPS)/scan: $(BUILD)/4_place.odb FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage $(SCAN_TCL) $< $(SDC)

$(BUILD)/4_1_scan.odb: $(STAMPS)/scan
	$(call run_stage,4_1_scan,$(OPENROAD) $(SCAN_TCL))
	$(call log_check,4_1_scan)

# Clock tree and timing repair
$(STAMPS)/cts: $(BUILD)/4_1_scan.odb FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage $(CTS_TCL) $< $(SDC)

$(BUILD)/4_2_cts.odb: $(STAMPS)/cts
	$(call run_stage,4_2_cts,$(OPENROAD) $(CTS_TCL))
	$(call log_check,4_2_cts)

# Global route
$(STAMPS)/grt: $(BUILD)/4_2_cts.odb FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage $(GRT_TCL) $< $(SDC)

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt
	$(call run_stage,5_1_grt,$(OPENROAD) $(GRT_TCL))
	$(call log_check,5_1_grt)

# Clock trunk, routed alone ahead of the rest
$(STAMPS)/trunk: $(BUILD)/5_1_grt.odb FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage flow/drt_trunk.tcl $<

$(BUILD)/5_2_trunk.odb: $(STAMPS)/trunk
	$(call run_stage,5_2_trunk,$(OPENROAD) flow/drt_trunk.tcl)

# Detailed route and fill
$(STAMPS)/route: $(BUILD)/5_2_trunk.odb FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage $(DRT_TCL) $<

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call run_stage,5_route,$(OPENROAD) $(DRT_TCL))

# Timing ECO on the routed block
# With ECO=1 the final stage reads 5_eco.odb in place of 5_route.odb, and with ECO=2 the second pass's
# 5_eco2.odb. Each level sets its default, so that a goal run without it, such as make rules, does not
# rebuild the final database from another source.
picrite_cluster_ECO := 1
ECO ?= $(or $($(LEVEL)_ECO),0)
FINAL_SOURCE := $(BUILD)/$(if $(filter 1,$(ECO)),5_eco.odb,$(if $(filter 2,$(ECO)),5_eco2.odb,5_route.odb))

# ECO_PARASITICS names a folder of sign-off's extraction (SS.spef, FF.spef); with it the stage repairs
# timing as well, and the files' content joins the stage's inputs. It defaults to the level's eco_rc
# folder where that exists, which make signoff fills from a first sign-off extraction.
ECO_PARASITICS ?= $(wildcard $(BUILD)/eco_rc)
ECO_SPEFS := $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)

# Each pass also reads the router's report of the database it starts from, by a name it builds.
$(STAMPS)/eco: $(BUILD)/5_route.odb FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT) $(if $(ECO_PARASITICS),timing)" --stage flow/eco.tcl $< $(BUILD)/5_route_drc.rpt \
		$(SDC) $(ECO_SPEFS)

$(BUILD)/5_eco.odb: $(STAMPS)/eco
	$(call run_stage,5_eco,ECO_PASS=1 ECO_PARASITICS=$(ECO_PARASITICS) $(OPENROAD) flow/eco.tcl)

# Second ECO pass, from sign-off's extraction of the first pass's final database in eco_rc2
ECO2_PARASITICS ?= $(BUILD)/eco_rc2
ECO2_SPEFS := $(ECO2_PARASITICS)/SS.spef $(ECO2_PARASITICS)/FF.spef

$(STAMPS)/eco2: $(BUILD)/5_eco.odb FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT)" --stage flow/eco.tcl $< $(BUILD)/5_eco_drc.rpt $(SDC) $(ECO2_SPEFS)

$(BUILD)/5_eco2.odb: $(STAMPS)/eco2
	$(call run_stage,5_eco2,ECO_PASS=2 ECO_PARASITICS=$(ECO2_PARASITICS) $(OPENROAD) flow/eco.tcl)

# Final database, netlist, parasitics and timing
$(STAMPS)/final: $(FINAL_SOURCE) FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT) $(FINAL_SOURCE)" --stage $(FINAL_TCL) $< $(SDC)

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_stage,6_final,FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) $(FINAL_TCL))

# Stream out
# The platform's .lyt names its LEFs relative to the DEF's folder, so a
# run-time copy lists this build's. Cells stay instances, and the SRAMs,
# which have no layout, stay empty cells.
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
picrite_cluster_LEFS = $(KIT_LEFS) $(KIT)/lef/fakeram7_256x32.lef
picrite_cluster_GDS = $(KIT_GDS)
LEVEL_LEFS := $($(LEVEL)_LEFS)
LEVEL_GDS := $($(LEVEL)_GDS)

$(BUILD)/klayout.lyt: $(KIT)/KLayout/asap7.lyt $(LEVEL_LEFS)
	$(call fresh_temporary,klayout_tech) python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< \
		--output $@ --lef-files $(LEVEL_LEFS) --reference-dir $(BUILD)

# The stream reads the LEFs that klayout.lyt names, the partition's abstract among them at the top.
$(STAMPS)/gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt $(LEVEL_GDS) FORCE
	@scripts/stamp.sh $@ "$(STAMP_TEXT) $(LEVEL_GDS)" $(BUILD)/6_final.def $(BUILD)/klayout.lyt $(LEVEL_GDS) $(LEVEL_LEFS)

$(BUILD)/6_final.gds: $(STAMPS)/gds
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) \
		-rd in_def=$(BUILD)/6_final.def -rd in_files="$(LEVEL_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

# Manufacturability rules check of the routed block
# The check reads its settings files as text, so they are hashed whole. Every RULES_ variable, from the
# environment as well, joins the stamp, since the check reads the environment's.
RULES_SETTINGS ?= $(SETTINGS)
RULES_SDC ?= $(SDC)
RULES_PARTITION_SETTINGS ?= $($(LEVEL)_PARTITION_SETTINGS)

$(STAMPS)/rules: $(BUILD)/6_final.odb FORCE
	@scripts/stamp.sh $@ "$(LEVEL) $(foreach name,$(sort $(filter RULES_%,$(.VARIABLES))),$(name)=$($(name)))" \
		scripts/rules_check.tcl $< $(RULES_SETTINGS) $(RULES_SDC) $(RULES_PARTITION_SETTINGS)

$(BUILD)/6_rules.pass: $(STAMPS)/rules
	$(call fresh_temporary,6_rules) RULES_DB=$(BUILD)/6_final.odb LEVEL=$(LEVEL) RULES_SETTINGS=$(RULES_SETTINGS) \
		RULES_SDC=$(RULES_SDC) RULES_PARTITION_SETTINGS=$(RULES_PARTITION_SETTINGS) \
		openroad -no_init -exit scripts/rules_check.tcl 2>&1 | tee $(BUILD)/6_rules.rpt
	touch $@

# Picture of the routed block
$(BUILD)/6_final.png: $(BUILD)/6_final.odb scripts/layout_image.py
	$(call fresh_temporary,6_final_image) klayout -zz -r scripts/layout_image.py -rd def=$(BUILD)/6_final.def \
		-rd level=$(LEVEL) -rd lefs="$(LEVEL_LEFS)" -rd png=$@

include flow/views.mk

.PHONY: scan cts grt route eco eco2 final rules image_final views

scan: $(BUILD)/4_1_scan.odb
cts: $(BUILD)/4_2_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
eco2: $(BUILD)/5_eco2.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
rules: $(BUILD)/6_rules.pass
image_final: $(BUILD)/6_final.png

clean:
	rm -rf $(BUILD)

clean_kit:
	rm -rf $(KIT_DIR)

# Continuous integration
# scripts/ci.sh runs the function checks of both levels with coverage and
# mutants, the partition through placement and scan stitching with its early
# sign-off and floorplan check, the top's early sign-off on its netlist, and
# the project's own checks with their failing cases.
.PHONY: ci
ci:
	scripts/ci.sh

# Full build and sign-off of both levels, outside CI
.PHONY: signoff
signoff:
	scripts/signoff.sh
