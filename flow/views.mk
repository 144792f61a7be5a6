# Hand-off views

# Sources and outputs
# The goal reads 6_final.odb and its netlist, parasitics and GDS, and never rebuilds them, because a
# stage among its prerequisites would start hours of work after an edit elsewhere. Run make final first.
# A content stamp of those files, of the scripts and of the settings they name decides what is written
# again. VIEW_SCRIPTS lists the sources for the manifest's note on the tree.
VIEW_DIR := $(BUILD)/views
VIEW_LOGS := $(VIEW_DIR)/logs
VIEW_STAMP := $(VIEW_DIR)/stamps/source
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FINAL := $(foreach kind,odb v spef gds,$(BUILD)/6_final.$(kind))
VIEW_SCRIPTS := flow/views.tcl flow/abstract_edges.tcl flow/kit.tcl $(SETTINGS) $(SDC)

# The partition's abstract as the top was built with it
# It is named here and never made a prerequisite, so that this goal cannot run the top's abstract rule.
VIEW_ABSTRACT_DIR := build/picrite/abstract
VIEW_ABSTRACT := $(VIEW_ABSTRACT_DIR)/picrite_cluster.lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_ABSTRACT_DIR)/picrite_cluster_$(corner).lib)
VIEW_ABSTRACT_REBUILD := make abstract LEVEL=picrite PARTITION_DB=build/picrite_cluster/6_final.odb and rebuild the top on it

VIEW_LEF := $(VIEW_DIR)/$(LEVEL).lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(LEVEL)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(LEVEL)_$(mode)_$(corner).sdc))
VIEW_COPIES := $(foreach kind,gds v spef,$(VIEW_DIR)/$(LEVEL).$(kind))
VIEW_FILES := $(VIEW_COPIES) $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS)

# Run one session of flow/views.tcl: $(call view_session,NAME,SETTINGS)
# Each session logs to views/logs/NAME.log and adds its wall time to views/times.txt.
define view_session
	@mkdir -p $(VIEW_LOGS)
	@echo "== $(LEVEL) views $(1): $(NUM_THREADS) threads"
	@start=$$(date +%s); \
	$(call fresh_temporary,views_$(1)) VIEW_DIR=$(VIEW_DIR) $(2) $(OPENROAD) flow/views.tcl 2>&1 \
		| tee $(VIEW_LOGS)/$(1).log | grep -E '^(views:|Error)'; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEW_DIR)/times.txt
endef

# Stamp the sources
$(VIEW_STAMP): FORCE
	@for file in $(VIEW_FINAL); do \
		if [[ ! -f $$file ]]; then echo "views: no $$file; run make final LEVEL=$(LEVEL) first"; exit 1; fi; \
	done
	@scripts/stamp.sh $@ "$(LEVEL)" --stage flow/views.tcl $(VIEW_FINAL) $(SDC) $(wildcard $(VIEW_ABSTRACT))

# Layout, netlist and parasitics, copied
$(VIEW_COPIES): $(VIEW_DIR)/$(LEVEL).%: $(VIEW_STAMP)
	cp $(BUILD)/6_final.$* $@.tmp
	mv $@.tmp $@

# Constraints of each mode, resolved at each corner
# The port budgets count from the register nearest the mean clock arrival, which differs by corner.
$(VIEW_SDCS): $(VIEW_DIR)/$(LEVEL)_%.sdc: $(VIEW_STAMP) $(KIT_LIBS)
	$(call view_session,sdc_$*,VIEW=sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

ifeq ($(LEVEL),picrite_cluster)

# Partition abstract and timing models
# They are the top's, taken from its abstract folder only when each corner's stamp there records this
# level's database by its content and the corner's views are no older than that stamp, each corner's
# log names the database, and a LEF written here from the database equals the abstract's. An abstract
# written from another database, or not at all, is first written by the top's own rule, as the top's
# build would do next. One written from this database is never written again here, even when its
# constraints have changed since, because the top was built and signed off with it.
VIEW_LEF_SOURCE := $(VIEW_ABSTRACT_DIR)/picrite_cluster.lef, written from $(BUILD)/6_final.odb
VIEW_LIB_SOURCE := $(VIEW_ABSTRACT_DIR), written from $(BUILD)/6_final.odb
VIEW_ABSTRACT_STAMPS := build/picrite/stamps

# Check that one corner of the abstract was written from this database: $(call view_abstract_current,CORNER)
view_abstract_current = stamp=$(VIEW_ABSTRACT_STAMPS)/abstract_$(1); \
	grep -qxF "$$(sha256sum $(BUILD)/6_final.odb)" $$stamp.inputs 2> /dev/null \
	&& [[ -f $$stamp && ! $(VIEW_ABSTRACT_DIR)/picrite_cluster_$(1).lib -ot $$stamp ]] \
	&& [[ $(1) != ss || ! $(VIEW_ABSTRACT_DIR)/picrite_cluster.lef -ot $$stamp ]]

$(VIEW_LEF) $(VIEW_LIBS) &: $(VIEW_STAMP)
	@for corner in $(VIEW_CORNERS); do \
		if ! ( $(call view_abstract_current,$$corner) ); then \
			echo "views: the abstract at $$corner was not written from $(BUILD)/6_final.odb, so the top's rule writes it"; \
			$(MAKE) abstract LEVEL=picrite BUILD=build/picrite PARTITION_DB=$(BUILD)/6_final.odb; \
			break; \
		fi; \
	done
	$(call view_session,lef_check,VIEW=lef VIEW_DIR=$(VIEW_DIR)/check)
	@for view in $(VIEW_ABSTRACT); do \
		if [[ ! -f $$view ]]; then echo "views: no $$view; run $(VIEW_ABSTRACT_REBUILD)"; exit 1; fi; \
	done
	@for corner in $(VIEW_CORNERS); do \
		if ! ( $(call view_abstract_current,$$corner) ); then \
			echo "views: the abstract at $$corner was not written from $(BUILD)/6_final.odb; run $(VIEW_ABSTRACT_REBUILD)"; exit 1; fi; \
		log=build/picrite/0_abstract_$$corner.log; \
		if ! grep -q "^abstract: \(.*/\)\?$(BUILD)/6_final.odb at $$corner," $$log; then \
			echo "views: $$log does not name $(BUILD)/6_final.odb as its source"; exit 1; fi; \
	done
	@if ! cmp -s $(VIEW_DIR)/check/$(LEVEL).lef $(VIEW_ABSTRACT_DIR)/$(LEVEL).lef; then \
		echo "views: the abstract's LEF differs from the one written from $(BUILD)/6_final.odb; run $(VIEW_ABSTRACT_REBUILD)"; \
		exit 1; fi
	@echo "views: the abstract in $(VIEW_ABSTRACT_DIR) was written from $(BUILD)/6_final.odb"
	@rm -rf $(VIEW_DIR)/check
	@for view in $(VIEW_ABSTRACT); do cp $$view $(VIEW_DIR)/$$(basename $$view); done

else

# Abstract and timing models of this level
VIEW_LEF_SOURCE := $(BUILD)/6_final.odb
VIEW_LIB_SOURCE := $(BUILD)/6_final.odb and .spef with the partition models of $(VIEW_ABSTRACT_DIR)

$(VIEW_LEF): $(VIEW_STAMP)
	$(call view_session,lef,VIEW=lef)

$(VIEW_LIBS): $(VIEW_DIR)/$(LEVEL)_%.lib: $(VIEW_STAMP) $(KIT_LIBS)
	$(call view_session,lib_$*,VIEW=lib VIEW_CORNER=$*)

endif

# Manifest
# One row per file, then what a reader of the views needs to know about them, then their checksums.
view_row = printf '%-29s %-13s %-6s %-6s %s\n' '$(notdir $(1))' '$(2)' '$(3)' '$(4)' '$(5)';
view_untimed = awk '/^[ \t]*(pin|bus)\("/ { if (pin != "" && output && !timed) names = names " " pin; pin = "" } \
	/^[ \t]*pin\("/ { pin = $$0; sub(/^[^"]*"/, "", pin); sub(/".*/, "", pin); output = 0; timed = 0 } \
	/direction : output/ { output = 1 } /timing\(\)/ { timed = 1 } \
	END { if (pin != "" && output && !timed) names = names " " pin; print (names == "" ? " none" : names) }' $(1)
view_signed = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	print(report.get("verdict", "?"), report.get("inputs", {}).get(sys.argv[2], "none"))' $(1) $(2)

$(VIEW_DIR)/manifest.txt: $(VIEW_FILES)
	@{ \
		printf 'Hand-off views of %s\n\n' $(LEVEL); \
		printf '%-9s %s\n' Written "$$(date -u '+%Y-%m-%d %H:%M UTC') by make views LEVEL=$(LEVEL)"; \
		printf '%-9s %s\n' Database "$(BUILD)/6_final.odb of $$(date -u -r $(BUILD)/6_final.odb '+%Y-%m-%d %H:%M UTC')"; \
		printf '%-9s %s\n' Commit "$$(git rev-parse HEAD) ($$(git log -1 --format=%s))"; \
		changed=$$(git status --porcelain | wc -l); \
		inputs=$$(git status --porcelain -- $(VIEW_SCRIPTS) flow/views.mk Makefile | cut -c4- | tr '\n' ' '); \
		if [[ $$changed -eq 0 ]]; then printf '%-9s %s\n' Tree clean; \
		else printf '%-9s %s\n' Tree "dirty: $$changed paths differ from HEAD, among the views' inputs $${inputs:-none}"; fi; \
		printf '\n'; \
		$(call view_row,File,Content,Corner,Mode,Source) \
		$(call view_row,$(LEVEL).gds,layout,all,all,$(BUILD)/6_final.gds) \
		$(call view_row,$(VIEW_LEF),abstract,all,all,$(VIEW_LEF_SOURCE)) \
		$(foreach corner,$(VIEW_CORNERS),$(call view_row,$(VIEW_DIR)/$(LEVEL)_$(corner).lib,timing model,$(corner),func,$(VIEW_LIB_SOURCE))) \
		$(call view_row,$(LEVEL).v,netlist,all,all,$(BUILD)/6_final.v) \
		$(call view_row,$(LEVEL).spef,parasitics,all,all,$(BUILD)/6_final.spef) \
		$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_row,$(LEVEL)_$(mode)_$(corner).sdc,constraints,$(corner),$(mode),$(SDC) resolved on $(BUILD)/6_final.odb))) \
		printf '\nNotes\n\n'; \
		printf '%s\n' "Parasitics: ASAP7 has one extraction rule set, so the one SPEF serves the SS, TT and FF corners."; \
		printf '%s\n' "Constraints: $(SDC) read in one session per mode and corner after the parasitics, and written"; \
		printf '%s\n' "  out by write_sdc with the reference register of the port budgets named; times in ps, loads in fF."; \
		printf '%s\n' "Timing models: written from the SDC without set_driving_cell, one session per corner."; \
		$(foreach lib,$(VIEW_LIBS),printf '  %s outputs without an arc:%s\n' $(notdir $(lib)) "$$($(call view_untimed,$(lib)))";) \
		for report in build/signoff/$(LEVEL)/report.json $(if $(filter picrite_cluster,$(LEVEL)),build/signoff/picrite/report.json); do \
			if [[ ! -f $$report ]]; then printf '%s\n' "Sign-off: no record in $$report"; continue; fi; \
			for file in $(BUILD)/6_final.odb $(if $(filter picrite_cluster,$(LEVEL)),$(VIEW_ABSTRACT)); do \
				read -r verdict recorded <<< "$$($(call view_signed,$$report,$$file))"; \
				[[ $$recorded == none ]] && continue; \
				same=$$([[ $$recorded == $$(sha256sum $$file | cut -d' ' -f1) ]] && echo "this" || echo "another version of"); \
				printf '%s\n' "Sign-off: $$report ($$verdict) read $$same $$file"; \
			done; \
		done; \
		printf '\nChecksums (sha256sum -c in this folder)\n\n'; \
		cd $(VIEW_DIR) && sha256sum $(notdir $(VIEW_FILES)); \
	} > $@.tmp
	@mv $@.tmp $@
	@cat $@

.PHONY: views
views: $(VIEW_DIR)/manifest.txt
