# Physical flow from the placed design to GDS, the ECO, the hand-off views and sign-off.
# Stages use the stamps of flow.mk, so each runs again only when its inputs change.

KLAYOUT ?= klayout
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
OWN_CHECKS ?=

BACKEND_COMMON := flow/settings.tcl flow/backend.tcl
MODES := func shift
CORNERS := slow typical fast
corner_name = $(if $(filter slow,$(1)),ss_100C_1v60,$(if $(filter fast,$(1)),ff_n40C_1v95,tt_025C_1v80))

SCAN_DB := $(FLOW_BUILD)/scan/gateway_engine.odb
CTS_DB := $(FLOW_BUILD)/cts/gateway_engine.odb
ROUTE_GLOBAL_DB := $(FLOW_BUILD)/route/gateway_engine_global.odb
ROUTE_DB := $(FLOW_BUILD)/route/gateway_engine.odb
FINAL_DB := $(FLOW_BUILD)/final/gateway_engine.odb
ECO_DB := $(FLOW_BUILD)/eco/gateway_engine.odb
VIEWS := $(FLOW_BUILD)/views

SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(FLOW_BUILD)/kit/$(master).lef)
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)
STREAM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(master).lef)

.PHONY: scan cts route final eco views views-selftest signoff backend-clean

scan: $(SCAN_DB)
cts: $(foreach mode,$(MODES),$(foreach corner,slow fast,$(FLOW_BUILD)/cts/timing_$(mode)_$(corner).rpt))
route: $(ROUTE_DB)
final: $(FLOW_BUILD)/final/gateway_engine.gds \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_BUILD)/final/timing_$(mode)_$(corner).rpt))
eco: $(FLOW_BUILD)/eco/gateway_engine.gds $(FLOW_BUILD)/eco/gateway_engine.png \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_BUILD)/eco/timing_$(mode)_$(corner).rpt))

# $(call backend_run,log,command): as flow.mk's run, showing this flow's summary lines
define backend_run
	@mkdir -p $(dir $(1))
	@echo "$(2)"
	@start=$$(date +%s); $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }; \
	  grep -E '^(scan|cts|route|eco|stream):|READ (PASS|FAIL)' $(1) || true; echo "$(notdir $(1)) took $$(($$(date +%s) - start)) s"
endef

# SRAM views with the input gate area that the kit's LEF leaves out, so that antenna repair
# protects their pins
$(FLOW_BUILD)/kit/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '{print} /DIRECTION INPUT *;/ {print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

# Scan
$(STAMPS)/scan: $(PLACED_DB) FORCE
	$(call stamp,$(PLACED_DB) $(SRAM_LIBS) constraints/func.sdc flow/scan.tcl flow/settings.tcl)

$(SCAN_DB): $(STAMPS)/scan
	$(call backend_run,$(FLOW_BUILD)/scan/scan.log,$(OPENROAD) -no_init -exit flow/scan.tcl)

$(FLOW_BUILD)/scan/chains.json: $(SCAN_DB) ;

# Clock trees and repair
$(STAMPS)/cts: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(SRAM_LIBS) constraints/func.sdc constraints/shift.sdc flow/cts.tcl flow/balance.tcl \
	  $(BACKEND_COMMON))

$(CTS_DB): $(STAMPS)/cts
	$(call backend_run,$(FLOW_BUILD)/cts/divided.log,env CTS_STEP=divided $(OPENROAD) -no_init -exit flow/cts.tcl)
	$(call backend_run,$(FLOW_BUILD)/cts/tree.log,env CTS_STEP=tree $(OPENROAD) -no_init -exit flow/cts.tcl)
	$(call backend_run,$(FLOW_BUILD)/cts/setup.log,env CTS_STEP=setup $(OPENROAD) -no_init -exit flow/cts.tcl)
	$(call backend_run,$(FLOW_BUILD)/cts/hold.log,env CTS_STEP=hold $(OPENROAD) -no_init -exit flow/cts.tcl)
	$(call backend_run,$(FLOW_BUILD)/cts/shift.log,env CTS_STEP=shift $(OPENROAD) -no_init -exit flow/cts.tcl)

# Routing, judged at global route first
$(STAMPS)/route_global: $(CTS_DB) $(SRAM_LEFS) FORCE
	$(call stamp,$(CTS_DB) $(SRAM_LIBS) $(SRAM_LEFS) constraints/func.sdc constraints/shift.sdc flow/route.tcl flow/far_nets.tcl $(BACKEND_COMMON))

$(ROUTE_GLOBAL_DB): $(STAMPS)/route_global
	$(call backend_run,$(FLOW_BUILD)/route/global.log,env ROUTE_STEP=global $(OPENROAD) -no_init -exit flow/route.tcl)
	$(call backend_run,$(FLOW_BUILD)/route/repair.log,env ROUTE_STEP=repair $(OPENROAD) -no_init -exit flow/route.tcl)
	$(call backend_run,$(FLOW_BUILD)/route/shift.log,env ROUTE_STEP=shift $(OPENROAD) -no_init -exit flow/route.tcl)
	$(call backend_run,$(FLOW_BUILD)/route/diodes.log,env ROUTE_STEP=diodes $(OPENROAD) -no_init -exit flow/route.tcl)

$(STAMPS)/route_detail: $(ROUTE_GLOBAL_DB) FORCE
	$(call stamp,$(ROUTE_GLOBAL_DB) flow/route.tcl flow/far_nets.tcl $(BACKEND_COMMON))

$(ROUTE_DB): $(STAMPS)/route_detail
	$(call backend_run,$(FLOW_BUILD)/route/detail.log,env ROUTE_STEP=detail $(OPENROAD) -no_init -exit flow/route.tcl)

# Fill and the final database
$(STAMPS)/final: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) flow/finish.tcl flow/picture.tcl $(BACKEND_COMMON))

$(FINAL_DB): $(STAMPS)/final
	$(call backend_run,$(FLOW_BUILD)/final/layout.log,env FINISH_STEP=layout $(OPENROAD) -no_init -exit flow/finish.tcl)

$(FLOW_BUILD)/final/gateway_engine.def $(FLOW_BUILD)/final/gateway_engine.v $(FLOW_BUILD)/final/gateway_engine.png: $(FINAL_DB) ;

# ECO on the extracted final layout: setup at the slow corner, hold at the fast corner, then slew
# at the slow corner
ECO_SETUP_DB := $(FLOW_BUILD)/eco/setup/gateway_engine.odb

$(STAMPS)/eco_setup: $(FINAL_DB) $(FLOW_BUILD)/final/gateway_engine_ss_100C_1v60.spef FORCE
	$(call stamp,$(FINAL_DB) $(FLOW_BUILD)/final/gateway_engine_ss_100C_1v60.spef constraints/func.sdc \
	  flow/eco.tcl flow/far_nets.tcl $(BACKEND_COMMON))

$(ECO_SETUP_DB): $(STAMPS)/eco_setup
	$(call backend_run,$(FLOW_BUILD)/eco/setup.log,env ECO_STEP=setup $(OPENROAD) -no_init -exit flow/eco.tcl)

$(FLOW_BUILD)/eco/setup/gateway_engine_ff_n40C_1v95.spef: $(ECO_SETUP_DB) flow/finish.tcl
	$(call backend_run,$(FLOW_BUILD)/eco/setup/extract_fast.log,env FINISH_STEP=extract STAGE_DIR=$(FLOW_BUILD)/eco/setup CORNER=fast $(OPENROAD) -no_init -exit flow/finish.tcl)

ECO_HOLD_DB := $(FLOW_BUILD)/eco/hold/gateway_engine.odb

$(STAMPS)/eco_hold: $(ECO_SETUP_DB) $(FLOW_BUILD)/eco/setup/gateway_engine_ff_n40C_1v95.spef FORCE
	$(call stamp,$(ECO_SETUP_DB) $(FLOW_BUILD)/eco/setup/gateway_engine_ff_n40C_1v95.spef constraints/func.sdc \
	  $(FLOW_BUILD)/scan/chains.json flow/eco.tcl flow/far_nets.tcl $(BACKEND_COMMON))

$(ECO_HOLD_DB): $(STAMPS)/eco_hold
	$(call backend_run,$(FLOW_BUILD)/eco/hold.log,env ECO_STEP=hold $(OPENROAD) -no_init -exit flow/eco.tcl)

$(FLOW_BUILD)/eco/hold/gateway_engine_ss_100C_1v60.spef: $(ECO_HOLD_DB) flow/finish.tcl
	$(call backend_run,$(FLOW_BUILD)/eco/hold/extract_slow.log,env FINISH_STEP=extract STAGE_DIR=$(FLOW_BUILD)/eco/hold CORNER=slow $(OPENROAD) -no_init -exit flow/finish.tcl)

# The slew round, last, writes the ECO database and checks the scan chains on it
$(STAMPS)/eco_slew: $(ECO_HOLD_DB) $(FLOW_BUILD)/eco/hold/gateway_engine_ss_100C_1v60.spef FORCE
	$(call stamp,$(ECO_HOLD_DB) $(FLOW_BUILD)/eco/hold/gateway_engine_ss_100C_1v60.spef constraints/func.sdc \
	  $(FLOW_BUILD)/scan/chains.json flow/eco.tcl flow/far_nets.tcl $(BACKEND_COMMON))

$(ECO_DB): $(STAMPS)/eco_slew
	$(call backend_run,$(FLOW_BUILD)/eco/slew.log,env ECO_STEP=slew $(OPENROAD) -no_init -exit flow/eco.tcl)

$(FLOW_BUILD)/eco/gateway_engine.def $(FLOW_BUILD)/eco/gateway_engine.v: $(ECO_DB) ;

# The ECO layout's picture (the final stage draws its own)
$(FLOW_BUILD)/eco/gateway_engine.png: $(ECO_DB) flow/picture.tcl
	$(call backend_run,$(FLOW_BUILD)/eco/picture.log,env PICTURE_STAGE=eco $(OPENROAD) -no_init -exit flow/picture.tcl)

# Parasitics, GDS and timing reports, the same for the final and the ECO database.
# $(call finish_views,stage)
define finish_views
$(foreach corner,$(CORNERS),
$(FLOW_BUILD)/$(1)/gateway_engine_$(call corner_name,$(corner)).spef: $(FLOW_BUILD)/$(1)/gateway_engine.odb flow/finish.tcl
	$$(call backend_run,$(FLOW_BUILD)/$(1)/extract_$(corner).log,env FINISH_STEP=extract STAGE_DIR=$(FLOW_BUILD)/$(1) CORNER=$(corner) $(OPENROAD) -no_init -exit flow/finish.tcl)
$(foreach mode,$(MODES),
$(FLOW_BUILD)/$(1)/timing_$(mode)_$(corner).rpt: $(FLOW_BUILD)/$(1)/gateway_engine_$(call corner_name,$(corner)).spef constraints/$(mode).sdc flow/report.tcl
	$$(call backend_run,$(FLOW_BUILD)/$(1)/report_$(mode)_$(corner).log,env STAGE=$(1) MODE=$(mode) CORNER=$(corner) REPORT_DB=$(FLOW_BUILD)/$(1)/gateway_engine.odb SPEF=$$< REPORT_FILE=$$@ $(OPENROAD) -no_init -exit flow/report.tcl)
))

$(FLOW_BUILD)/$(1)/gateway_engine.gds: $(FLOW_BUILD)/$(1)/gateway_engine.def flow/stream.py
	$$(call backend_run,$(FLOW_BUILD)/$(1)/stream.log,$(KLAYOUT) -zz -r flow/stream.py -rd design=gateway_engine \
	  -rd def_file=$(FLOW_BUILD)/$(1)/gateway_engine.def -rd out_file=$$@ \
	  -rd tech_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(KIT_GDS)")
endef
$(eval $(call finish_views,final))
$(eval $(call finish_views,eco))

# Reports after the tree, from placement parasitics
$(foreach mode,$(MODES),$(foreach corner,slow fast,$(eval \
$(FLOW_BUILD)/cts/timing_$(mode)_$(corner).rpt: $(CTS_DB) constraints/$(mode).sdc flow/report.tcl ; \
	$$(call backend_run,$(FLOW_BUILD)/cts/report_$(mode)_$(corner).log,env STAGE=cts MODE=$(mode) CORNER=$(corner) REPORT_DB=$(CTS_DB) REPORT_FILE=$$@ $(OPENROAD) -no_init -exit flow/report.tcl))))

# Hand-off views, from the layout that carries the mend of response_error (the ECO in eco/eco.mk,
# whose folder is named here since eco.mk is read after this file)
# Each view is read back by the tool that will use it, and a read that fails stops the target
VIEW_SOURCE := $(FLOW_BUILD)/fix
VIEW_DB := $(VIEW_SOURCE)/gateway_engine.odb
export VIEW_SOURCE
STA ?= sta
VIEW_SCRIPTS := flow/views.tcl $(BACKEND_COMMON)
VIEW_CORNER_NAMES := $(foreach corner,$(CORNERS),$(call corner_name,$(corner)))
VIEW_FILES := $(VIEWS)/gateway_engine.gds $(VIEWS)/gateway_engine.lef $(VIEWS)/gateway_engine.v \
  $(VIEWS)/gateway_engine_power.v \
  $(foreach name,$(VIEW_CORNER_NAMES),$(VIEWS)/gateway_engine_$(name).spef $(VIEWS)/gateway_engine_$(name).lib) \
  $(foreach mode,$(MODES),$(VIEWS)/gateway_engine_$(mode).sdc) $(VIEWS)/crossing_skew.rpt $(VIEWS)/pins.rst
VIEW_READS := $(VIEWS)/checks/lef.txt $(VIEWS)/checks/gds.txt \
  $(foreach name,$(VIEW_CORNER_NAMES),$(VIEWS)/checks/spef_$(name).txt $(VIEWS)/checks/model_$(name).txt)

views: $(VIEW_FILES) $(VIEW_READS) $(VIEWS)/model_check.rpt
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES)) model_check.rpt
	@cat $(VIEWS)/model_check.rpt
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS), $(words $(VIEW_READS)) read-backs passed"

$(VIEWS)/gateway_engine.gds: $(VIEW_SOURCE)/gateway_engine.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/%.spef: $(VIEW_SOURCE)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/gateway_engine.lef: $(VIEW_DB) $(VIEW_SCRIPTS)
	$(call backend_run,$(VIEWS)/abstract.log,env VIEW_STEP=abstract $(OPENROAD) -no_init -exit flow/views.tcl)

$(VIEWS)/gateway_engine.v $(VIEWS)/gateway_engine_power.v $(VIEWS)/checks/abstract.expected: $(VIEWS)/gateway_engine.lef ;

$(VIEWS)/gateway_engine_%.sdc: $(VIEW_DB) $(VIEW_SOURCE)/gateway_engine_tt_025C_1v80.spef constraints/%.sdc $(VIEW_SCRIPTS)
	$(call backend_run,$(VIEWS)/sdc_$*.log,env VIEW_STEP=sdc MODE=$* $(OPENROAD) -no_init -exit flow/views.tcl)

# Timing model and the block side of its check, each corner in a session of its own
$(foreach corner,$(CORNERS),$(eval \
$(VIEWS)/gateway_engine_$(call corner_name,$(corner)).lib: $(VIEW_DB) $(VIEW_SOURCE)/gateway_engine_$(call corner_name,$(corner)).spef \
  $(SRAM_LIBS) constraints/func.sdc $(VIEW_SCRIPTS) ; \
	$$(call backend_run,$(VIEWS)/model_$(corner).log,env VIEW_STEP=model CORNER=$(corner) $(OPENROAD) -no_init -exit flow/views.tcl)))

$(foreach corner,$(CORNERS),$(eval \
$(VIEWS)/checks/block_paths_$(corner).txt: $(VIEW_DB) $(VIEW_SOURCE)/gateway_engine_$(call corner_name,$(corner)).spef \
  $(SRAM_LIBS) $(VIEW_SCRIPTS) ; \
	$$(call backend_run,$(VIEWS)/paths_$(corner).log,env VIEW_STEP=paths CORNER=$(corner) $(OPENROAD) -no_init -exit flow/views.tcl)))

# Read-backs
$(VIEWS)/checks/lef.txt: $(VIEWS)/gateway_engine.lef $(VIEWS)/checks/abstract.expected $(VIEW_SCRIPTS)
	$(call backend_run,$(VIEWS)/read_lef.log,env VIEW_STEP=read_lef $(OPENROAD) -no_init -exit flow/views.tcl)

$(VIEWS)/checks/gds.txt: $(VIEWS)/gateway_engine.gds $(VIEWS)/gateway_engine.lef flow/read_gds.py
	$(call backend_run,$(VIEWS)/read_gds.log,$(KLAYOUT) -b -r flow/read_gds.py -rd gds=$(VIEWS)/gateway_engine.gds \
	  -rd lef=$(VIEWS)/gateway_engine.lef -rd design=gateway_engine -rd report=$@)

$(foreach corner,$(CORNERS),$(eval \
$(VIEWS)/checks/model_$(call corner_name,$(corner)).txt: $(VIEWS)/gateway_engine_$(call corner_name,$(corner)).lib \
  $(VIEWS)/checks/block_paths_$(corner).txt $(VIEWS)/gateway_engine.v flow/read_views.tcl ; \
	$$(call backend_run,$(VIEWS)/read_liberty_$(corner).log,env READ_STEP=liberty CORNER=$(corner) $(STA) -no_init -exit flow/read_views.tcl)))

$(foreach corner,$(CORNERS),$(eval \
$(VIEWS)/checks/spef_$(call corner_name,$(corner)).txt: $(VIEWS)/gateway_engine_$(call corner_name,$(corner)).spef \
  $(VIEWS)/gateway_engine.v $(SRAM_LIBS) flow/read_views.tcl ; \
	$$(call backend_run,$(VIEWS)/read_spef_$(corner).log,env READ_STEP=spef CORNER=$(corner) $(STA) -no_init -exit flow/read_views.tcl)))

$(VIEWS)/model_check.rpt: $(foreach name,$(VIEW_CORNER_NAMES),$(VIEWS)/checks/model_$(name).txt)
	@{ echo "Timing model against the block with extracted parasitics, slack in ns"; \
	  echo "Paths: ingress_data[0] into its register, ingress_ready from its register, 7.8 ns outside, 12.0 ns clk_core"; \
	  echo "model-block: against the block with the SDC's derates (5%, SRAMs 10%), which the model leaves out"; \
	  echo "derated model: the model cell derated by 5%, against the block with derates"; \
	  echo "without derates: the model against the block without derates"; \
	  for name in $(VIEW_CORNER_NAMES); do echo; echo $$name; cat $(VIEWS)/checks/model_$$name.txt; done; } > $@

$(VIEWS)/pins.rst: $(VIEWS)/gateway_engine.lef scripts/pin_table.tcl
	tclsh scripts/pin_table.tcl $< > $@

# Each read-back must fail on a damaged copy of its view: the LEF without its VDD pin, a GDS
# without the block, a cut Liberty file, the fast model in place of the slow one and a SPEF whose
# first nets have lost their names
VIEW_SELFTEST := $(VIEWS)/selftest
VIEW_SLOW := ss_100C_1v60

views-selftest: $(VIEW_FILES) $(VIEWS)/checks/block_paths_slow.txt
	@rm -rf $(VIEW_SELFTEST) && mkdir -p $(VIEW_SELFTEST)/views/checks
	@ln -s $(abspath $(FLOW_BUILD)/kit) $(VIEW_SELFTEST)/kit
	@cp $(VIEWS)/checks/abstract.expected $(VIEWS)/gateway_engine.v $(VIEW_SELFTEST)/views/
	@mv $(VIEW_SELFTEST)/views/abstract.expected $(VIEW_SELFTEST)/views/checks/
	@awk '/^  PIN VDD$$/ {skip = 1} !skip {print} /^  END VDD$$/ {skip = 0}' $(VIEWS)/gateway_engine.lef \
	  > $(VIEW_SELFTEST)/views/gateway_engine.lef
	@head -n 3000 $(VIEWS)/gateway_engine_$(VIEW_SLOW).lib > $(VIEW_SELFTEST)/views/gateway_engine_$(VIEW_SLOW).lib
	@awk '/^\*NAME_MAP/ {names = 1} names && /^\*[0-9]+ / && count < 100 {$$2 = $$2 "_lost"; count++} {print}' \
	  $(VIEWS)/gateway_engine_$(VIEW_SLOW).spef > $(VIEW_SELFTEST)/views/gateway_engine_$(VIEW_SLOW).spef
	@mkdir -p $(VIEW_SELFTEST)/corner/views/checks && ln -s $(abspath $(FLOW_BUILD)/kit) $(VIEW_SELFTEST)/corner/kit
	@cp $(VIEWS)/gateway_engine.v $(VIEW_SELFTEST)/corner/views/
	@cp $(VIEWS)/checks/block_paths_slow.txt $(VIEWS)/checks/model_paths_slow.sdc $(VIEW_SELFTEST)/corner/views/checks/
	@sed 's/^library (gateway_engine_ff_n40C_1v95)/library (gateway_engine_$(VIEW_SLOW))/' \
	  $(VIEWS)/gateway_engine_ff_n40C_1v95.lib > $(VIEW_SELFTEST)/corner/views/gateway_engine_$(VIEW_SLOW).lib
	@failed=0; \
	check() { name=$$1; shift; \
	  if "$$@" > $(VIEW_SELFTEST)/$$name.log 2>&1; then echo "FAIL the $$name read-back passed a damaged view"; failed=1; \
	  elif grep -q 'READ FAIL' $(VIEW_SELFTEST)/$$name.log; then grep 'READ FAIL' $(VIEW_SELFTEST)/$$name.log; \
	  else tail -n 5 $(VIEW_SELFTEST)/$$name.log; echo "FAIL the $$name read-back stopped without its verdict"; failed=1; fi; }; \
	check lef env FLOW_BUILD=$(VIEW_SELFTEST) VIEW_STEP=read_lef $(OPENROAD) -no_init -exit flow/views.tcl; \
	check gds $(KLAYOUT) -b -r flow/read_gds.py -rd gds=$(firstword $(KIT_GDS)) -rd lef=$(VIEWS)/gateway_engine.lef \
	  -rd design=gateway_engine -rd report=$(VIEW_SELFTEST)/gds.txt; \
	check liberty env FLOW_BUILD=$(VIEW_SELFTEST) READ_STEP=liberty CORNER=slow $(STA) -no_init -exit flow/read_views.tcl; \
	check model env FLOW_BUILD=$(VIEW_SELFTEST)/corner READ_STEP=liberty CORNER=slow $(STA) -no_init -exit flow/read_views.tcl; \
	check spef env FLOW_BUILD=$(VIEW_SELFTEST) READ_STEP=spef CORNER=slow $(STA) -no_init -exit flow/read_views.tcl; \
	if [ $$failed = 0 ]; then echo "views selftest: every read-back failed on its damaged view"; fi; \
	exit $$failed

# The clock report runs its own sessions beside make's jobs, one at a time unless raised here
VIEW_CLOCK_JOBS ?= 1

# The clock report is also one of the own checks, which fails on a figure over its limit. The
# hand-off copy is taken whatever the figures are, and only a missing report stops it.
$(VIEWS)/crossing_skew.rpt: $(VIEW_DB) $(foreach corner,$(CORNERS),$(VIEW_SOURCE)/gateway_engine_$(call corner_name,$(corner)).spef) \
  scripts/clock_report.tcl
	@mkdir -p $(@D) $(VIEWS)/clock
	-$(MAKE) clock-report CLOCK_DB=$(VIEW_DB) CLOCK_REPORTS=$(VIEWS)/clock CLOCK_JOBS=$(VIEW_CLOCK_JOBS)
	test -s $(VIEWS)/clock/crossing_skew.rpt
	cp $(VIEWS)/clock/crossing_skew.rpt $@

# Sign-off of the frozen design's ECO layout and, beside it, of the response_error ECO's layout
# (eco/eco.mk), which alone renews runs/signoff.csv; then the project's own checks on both.
# Every check runs, and the target fails if any of them failed.
signoff: eco final fix
	@status=0; \
	$(SIGNOFF) run signoff/gateway_engine.toml -j $(SIGNOFF_JOBS) > $(FLOW_BUILD)/signoff_frozen.log 2>&1 & \
	frozen=$$!; \
	$(SIGNOFF) run signoff/gateway_engine_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$frozen || status=1; \
	tail -n 1 $(FLOW_BUILD)/signoff_frozen.log; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) fix-checks || status=1; \
	exit $$status

backend-clean:
	rm -rf $(FLOW_BUILD)/scan $(FLOW_BUILD)/cts $(FLOW_BUILD)/route $(FLOW_BUILD)/final $(FLOW_BUILD)/eco \
	  $(VIEWS) $(STAMPS)/scan $(STAMPS)/cts $(STAMPS)/route_* $(STAMPS)/final $(STAMPS)/eco_*
