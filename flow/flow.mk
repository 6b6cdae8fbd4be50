# Physical flow from synthesis to detailed placement.
# Each stage runs again only when the contents of its inputs change: a stamp holds their hashes
# and is rewritten only when they differ, so a rebuilt but identical file stops the chain.

FLOW_BUILD ?= build
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
export FLOW_BUILD THREADS

ifeq ($(origin RTL_FILES),undefined)
  ifneq ($(wildcard design.json),)
    RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  else
    RTL_FILES := rtl/gateway_pkg.sv $(filter-out rtl/gateway_pkg.sv,$(sort $(wildcard rtl/*.sv)))
  endif
endif
export RTL_FILES

SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(FLOW_BUILD)/kit/$(master)_TT_1p8V_25C.lib)
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

STAMPS := $(FLOW_BUILD)/stamps
SYNTH_NETLIST := $(FLOW_BUILD)/synth/gateway_engine.v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/gateway_engine.odb
PDN_DB := $(FLOW_BUILD)/pdn/gateway_engine.odb
GLOBAL_DB := $(FLOW_BUILD)/place/gateway_engine_global.odb
PLACED_DB := $(FLOW_BUILD)/place/gateway_engine.odb
PLACE_REPORTS := $(FLOW_BUILD)/place/timing_func.rpt $(FLOW_BUILD)/place/timing_shift.rpt
FLOW_COMMON := flow/settings.tcl

.PHONY: synth floorplan pdn place ci-flow check-floorplan check-floorplan-selftest flow-clean FORCE
.PRECIOUS: $(STAMPS)/report_%

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_REPORTS)
	CHECK_DB=$(PLACED_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
ci-flow: $(GLOBAL_DB)
	$(call run,$(FLOW_BUILD)/place/constraints_shift.log,env PLACE_STEP=constraints MODE=shift $(OPENROAD) -no_init -exit flow/place.tcl)

# $(call stamp,files): hashes of the files, the tools and the thread count, written only when
# they change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(YOSYS) -V; $(OPENROAD) -version; echo THREADS=$(THREADS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# $(call run,log,command): a stage's command with its output in its log, and the log's tail on failure
define run
	@mkdir -p $(dir $(1))
	@echo "$(2)"
	@start=$$(date +%s); $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }; \
	  grep -E '^(synthesis|floorplan|place):' $(1) || true; echo "$(notdir $(1)) took $$(($$(date +%s) - start)) s"
endef

# The SRAM views without their 0.04 ns input slew limit
$(FLOW_BUILD)/kit/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(STAMPS)/synth: $(SRAM_LIBS) FORCE
	$(call stamp,$(RTL_FILES) $(SLOW_LIB) $(SRAM_LIBS) flow/synth.tcl $(FLOW_COMMON))

$(SYNTH_NETLIST): $(STAMPS)/synth
	$(call run,$(FLOW_BUILD)/synth/synth.log,$(YOSYS) -c flow/synth.tcl)

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	$(call run,$(FLOW_BUILD)/floorplan/floorplan.log,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(STAMPS)/pdn: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_COMMON))

$(PDN_DB): $(STAMPS)/pdn
	$(call run,$(FLOW_BUILD)/pdn/pdn.log,$(OPENROAD) -no_init -exit flow/pdn.tcl)

$(STAMPS)/global: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) $(SRAM_LIBS) constraints/func.sdc flow/place.tcl $(FLOW_COMMON))

$(GLOBAL_DB): $(STAMPS)/global
	$(call run,$(FLOW_BUILD)/place/global.log,env PLACE_STEP=global $(OPENROAD) -no_init -exit flow/place.tcl)

$(STAMPS)/detail: $(GLOBAL_DB) FORCE
	$(call stamp,$(GLOBAL_DB) $(SRAM_LIBS) constraints/func.sdc flow/place.tcl $(FLOW_COMMON))

$(PLACED_DB): $(STAMPS)/detail
	$(call run,$(FLOW_BUILD)/place/detail.log,env PLACE_STEP=detail $(OPENROAD) -no_init -exit flow/place.tcl)

$(STAMPS)/report_%: $(PLACED_DB) FORCE
	$(call stamp,$(PLACED_DB) $(SRAM_LIBS) constraints/$*.sdc flow/place.tcl $(FLOW_COMMON))

$(FLOW_BUILD)/place/timing_%.rpt: $(STAMPS)/report_%
	$(call run,$(FLOW_BUILD)/place/report_$*.log,env PLACE_STEP=report MODE=$* $(OPENROAD) -no_init -exit flow/place.tcl)
	@cat $@

# Floorplan check on the database that CI places. The checks take the database as it stands
# and build nothing, so a missing one fails.
CHECK_DB ?= $(GLOBAL_DB)
check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy with an Ethernet pin moved to the north edge, on one with an
# SRAM turned so that its port 1 faces away from the band, and on one with the clock gap narrowed.
define damage_pin
read_db $(CHECK_DB)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name eth_valid -layer met2 -pin_size {0.28 1.0} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$$die xCenter]] [ord::dbu_to_microns [$$die yMax]]]
write_db $(FLOW_BUILD)/selftest/pin.odb
endef

define damage_macro
read_db $(CHECK_DB)
set inst [[ord::get_db_block] findInst u_assembly_buffer.u_buffer_b.u_macro]
set x [[$$inst getBBox] xMin]
set y [[$$inst getBBox] yMin]
$$inst setPlacementStatus PLACED
$$inst setOrient R0
$$inst setLocation $$x $$y
$$inst setPlacementStatus FIRM
write_db $(FLOW_BUILD)/selftest/macro.odb
endef
define damage_gap
read_db $(CHECK_DB)
set inst [[ord::get_db_block] findInst {g_lane\[1\].u_check_lane.u_routing_memory.u_macro}]
$$inst setPlacementStatus PLACED
$$inst setLocation [expr {[[$$inst getBBox] xMin] - 80000}] [[$$inst getBBox] yMin]
$$inst setPlacementStatus FIRM
write_db $(FLOW_BUILD)/selftest/gap.odb
endef
export damage_pin damage_macro damage_gap

check-floorplan-selftest:
	@mkdir -p $(FLOW_BUILD)/selftest
	@printf '%s\n' "$$damage_pin" > $(FLOW_BUILD)/selftest/pin.tcl
	@printf '%s\n' "$$damage_macro" > $(FLOW_BUILD)/selftest/macro.tcl
	@printf '%s\n' "$$damage_gap" > $(FLOW_BUILD)/selftest/gap.tcl
	@CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/selftest/clean.log 2>&1; \
	  grep '^FAIL' $(FLOW_BUILD)/selftest/clean.log > $(FLOW_BUILD)/selftest/clean.fail; \
	  grep -q '^floorplan check:' $(FLOW_BUILD)/selftest/clean.log || { echo "the check did not run on $(CHECK_DB)"; exit 1; }
	@for fault in pin macro gap; do \
	  $(OPENROAD) -no_init -exit $(FLOW_BUILD)/selftest/$$fault.tcl > $(FLOW_BUILD)/selftest/$$fault.log 2>&1 \
	    || { echo "could not damage a copy ($$fault), see $(FLOW_BUILD)/selftest/$$fault.log"; exit 1; }; \
	  CHECK_DB=$(FLOW_BUILD)/selftest/$$fault.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/selftest/$$fault.check.log 2>&1; \
	  grep '^FAIL' $(FLOW_BUILD)/selftest/$$fault.check.log | grep -vxF -f $(FLOW_BUILD)/selftest/clean.fail \
	    > $(FLOW_BUILD)/selftest/$$fault.fail; \
	  if [ ! -s $(FLOW_BUILD)/selftest/$$fault.fail ]; then \
	    echo "FAIL the floorplan check did not see the damaged $$fault"; exit 1; \
	  fi; \
	  sed "s/^/  $$fault: /" $(FLOW_BUILD)/selftest/$$fault.fail; \
	done
	@echo "floorplan check selftest: every damaged copy failed as it should"

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/pdn $(FLOW_BUILD)/place \
	  $(FLOW_BUILD)/kit $(FLOW_BUILD)/selftest $(STAMPS)
