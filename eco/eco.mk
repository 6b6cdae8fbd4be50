# ECO of response_error on the signed-off layout (the ECO stage's database): the frozen RTL and
# bench with eco/response_error.patch in a copy, that copy's synthesis for the equivalence
# check, the layout change, its views and its own sign-off

FIX_DIR := $(FLOW_BUILD)/fix
FIX_SRC := $(FIX_DIR)/src
FIX_DB := $(FIX_DIR)/gateway_engine.odb
FIX_SYNTH := $(FIX_DIR)/resynth/synth/gateway_engine.v
FIX_RTL := $(addprefix $(FIX_SRC)/,$(RTL_FILES))
FIX_SOURCES := eco/response_error.patch design.json $(RTL_FILES) $(sort $(wildcard tb/* tests/cases/*))

.PHONY: fix fix-checks

fix: $(FIX_DIR)/gateway_engine.gds $(FIX_DIR)/gateway_engine.png $(FIX_SYNTH) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FIX_DIR)/timing_$(mode)_$(corner).rpt))

# Patched copy, with a design description that names it
$(STAMPS)/fix_source: FORCE
	$(call stamp,$(FIX_SOURCES))

$(FIX_SRC)/design.json: $(STAMPS)/fix_source
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb tests $(FIX_SRC)/
	patch -d $(FIX_SRC) -p1 --quiet --no-backup-if-mismatch < eco/response_error.patch
	$(PYTHON_EXE) -c 'import json, sys; \
	  design = json.load(open("design.json")); copy = sys.argv[1] + "/"; bench = design["bench"]; \
	  design["files"] = [copy + name for name in design["files"]]; \
	  bench["files"] = [copy + name for name in bench["files"]]; \
	  bench["inc"] = [copy + name for name in bench["inc"]]; \
	  design["model"] = copy + design["model"]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(FIX_SRC)

# Synthesis of the patched RTL, with the flow's script and the kit views of the main build
$(STAMPS)/fix_synth: $(FIX_SRC)/design.json $(SRAM_LIBS) FORCE
	$(call stamp,$(FIX_RTL) $(SLOW_LIB) $(SRAM_LIBS) flow/synth.tcl $(FLOW_COMMON))

$(FIX_SYNTH): $(STAMPS)/fix_synth
	@mkdir -p $(FIX_DIR)/resynth/synth
	ln -sfn ../../kit $(FIX_DIR)/resynth/kit
	$(call run,$(FIX_DIR)/resynth/synth/synth.log,env FLOW_BUILD=$(FIX_DIR)/resynth RTL_FILES="$(FIX_RTL)" $(YOSYS) -c flow/synth.tcl)

# The layout change
$(STAMPS)/fix: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(FLOW_BUILD)/scan/chains.json eco/response_error.tcl $(BACKEND_COMMON))

$(FIX_DB): $(STAMPS)/fix
	$(call backend_run,$(FIX_DIR)/fix.log,$(OPENROAD) -no_init -exit eco/response_error.tcl)

$(FIX_DIR)/gateway_engine.def $(FIX_DIR)/gateway_engine.v: $(FIX_DB) ;

$(FIX_DIR)/gateway_engine.png: $(FIX_DB) flow/picture.tcl
	$(call backend_run,$(FIX_DIR)/picture.log,env PICTURE_STAGE=fix $(OPENROAD) -no_init -exit flow/picture.tcl)

$(eval $(call finish_views,fix))

# The project's own checks on the ECO's layout, each in its own folder. Every check runs, and
# the target fails if any of them failed.
FIX_CHECKS := scan-shift four-state clock-report scan-shift-selftest four-state-selftest clock-report-selftest

fix-checks: fix
	@status=0; \
	for check in $(FIX_CHECKS); do \
	  $(MAKE) $$check CHECKS_DIR=$(FIX_DIR)/checks SCAN_NETLIST=$(FIX_DIR)/gateway_engine.v \
	    FOUR_STATE_NETLISTS="$(FIX_SYNTH) $(FIX_DIR)/gateway_engine.v" CLOCK_DB=$(FIX_DB) \
	    CLOCK_REPORTS=$(FIX_DIR)/reports || status=1; \
	done; \
	exit $$status
