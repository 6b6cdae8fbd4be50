# Own checks beside the sign-off: scan shift flush, four-state reset and the clock report

OPENROAD ?= openroad
CHECKS_DIR ?= build/checks

# The newest layout netlist, the ECO's once there is one
LAYOUT_NETLIST ?= $(firstword $(wildcard build/eco/gateway_engine.v build/final/gateway_engine.v) build/final/gateway_engine.v)
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_CHAINS ?= build/scan/chains.json
FOUR_STATE_NETLISTS ?= build/synth/gateway_engine.v $(LAYOUT_NETLIST)
FOUR_STATE_SELFTEST_NETLIST ?= $(firstword $(FOUR_STATE_NETLISTS))

# The clock report picks build/eco, build/final or build/cts by itself unless CLOCK_DB is given
CLOCK_REPORTS ?= build/reports
CLOCK_JOBS ?= 3
CLOCK_SELFTEST_DB ?= $(firstword $(CLOCK_DB) \
  $(wildcard build/eco/gateway_engine.odb build/final/gateway_engine.odb build/cts/gateway_engine.odb))

OWN_CHECKS += scan-shift four-state clock-report scan-shift-selftest four-state-selftest clock-report-selftest

.PHONY: scan-shift four-state clock-report scan-shift-selftest four-state-selftest clock-report-selftest

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan_shift

# Every netlist in the list is run, and a missing one fails
four-state:
	@failed=0; \
	for netlist in $(FOUR_STATE_NETLISTS); do \
	  bash scripts/four_state.sh $$netlist $(CHECKS_DIR)/four_state/$$(basename $$(dirname $$netlist)) || failed=1; \
	done; \
	exit $$failed

clock-report:
	$(if $(CLOCK_DB),CLOCK_DB=$(CLOCK_DB)) CLOCK_REPORTS=$(CLOCK_REPORTS) CLOCK_JOBS=$(CLOCK_JOBS) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/clock_report.tcl

# Each selftest runs its check on a damaged copy of the input, and passes only if the check fails
# for the damage rather than for some other reason.

# One scan flop takes a constant in place of its neighbour's output
scan-shift-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@test -s $(SCAN_NETLIST) || { echo "FAIL no netlist at $(SCAN_NETLIST) to damage"; exit 1; }
	@perl -0pe 's/\.SCD\([^()]*\)/.SCD(1\x27b0)/' $(SCAN_NETLIST) > $(CHECKS_DIR)/selftest/scan_shift.v
	@! cmp -s $(SCAN_NETLIST) $(CHECKS_DIR)/selftest/scan_shift.v || { echo "FAIL $(SCAN_NETLIST) has no scan input to tie"; exit 1; }
	@if python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/selftest/scan_shift.v --chains $(SCAN_CHAINS) \
	    --work $(CHECKS_DIR)/selftest/scan_shift > $(CHECKS_DIR)/selftest/scan_shift.log 2>&1; then \
	  echo "FAIL the scan shift check passed a netlist with a broken chain"; exit 1; \
	fi
	@grep '^ERROR chain' $(CHECKS_DIR)/selftest/scan_shift.log || { \
	  tail -n 5 $(CHECKS_DIR)/selftest/scan_shift.log; echo "FAIL the scan shift check failed without flushing"; exit 1; }
	@echo "scan shift selftest: the copy with one scan input tied low failed as it should"

# Every flop loses its reset
four-state-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@test -s $(FOUR_STATE_SELFTEST_NETLIST) || { echo "FAIL no netlist at $(FOUR_STATE_SELFTEST_NETLIST) to damage"; exit 1; }
	@perl -pe 's/\.(RESET_B|SET_B)\([^()]*\)/.$$1(1\x27b1)/g' $(FOUR_STATE_SELFTEST_NETLIST) > $(CHECKS_DIR)/selftest/four_state.v
	@if bash scripts/four_state.sh $(CHECKS_DIR)/selftest/four_state.v $(CHECKS_DIR)/selftest/four_state \
	    > $(CHECKS_DIR)/selftest/four_state.log 2>&1; then \
	  echo "FAIL the four-state check passed a netlist without resets"; exit 1; \
	fi
	@grep 'unknown in' $(CHECKS_DIR)/selftest/four_state.log || { \
	  tail -n 5 $(CHECKS_DIR)/selftest/four_state.log; echo "FAIL the four-state check failed without simulating"; exit 1; }
	@echo "four-state selftest: the copy without resets failed as it should"

# Four delay cells go in front of the clock pin of one Ethernet-port register
define damage_clock
read_db $(CLOCK_SELFTEST_DB)
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
  if {[string match u_eth_port.*_reg [$$inst getName]] && [$$inst findITerm CLK] ne "NULL"} {
    set victim $$inst
    break
  }
}
set previous [[$$victim findITerm CLK] getNet]
for {set index 0} {$$index < 4} {incr index} {
  set delay [odb::dbInst_create $$block [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1] selftest_delay_$$index]
  $$delay setLocation {*}[$$victim getLocation]
  $$delay setPlacementStatus PLACED
  [$$delay findITerm A] connect $$previous
  set previous [odb::dbNet_create $$block selftest_delay_net_$$index]
  [$$delay findITerm X] connect $$previous
}
[$$victim findITerm CLK] disconnect
[$$victim findITerm CLK] connect $$previous
set channel [open $(CHECKS_DIR)/selftest/clock/victim w]
puts $$channel [string map {\\ {}} [$$victim getName]]
close $$channel
write_db $(CHECKS_DIR)/selftest/clock/gateway_engine.odb
endef
export damage_clock

clock-report-selftest:
	@test -n "$(CLOCK_SELFTEST_DB)" || { echo "FAIL no database with a clock tree to damage"; exit 1; }
	@rm -rf $(CHECKS_DIR)/selftest/clock
	@mkdir -p $(CHECKS_DIR)/selftest/clock
	@printf '%s\n' "$$damage_clock" > $(CHECKS_DIR)/selftest/clock/damage.tcl
	@$(OPENROAD) -no_init -threads 1 -exit $(CHECKS_DIR)/selftest/clock/damage.tcl > $(CHECKS_DIR)/selftest/clock/damage.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/selftest/clock/damage.log; echo "FAIL could not damage a copy of $(CLOCK_SELFTEST_DB)"; exit 1; }
	@if CLOCK_DB=$(CHECKS_DIR)/selftest/clock/gateway_engine.odb CLOCK_REPORTS=$(CHECKS_DIR)/selftest/clock \
	    CLOCK_JOBS=$(CLOCK_JOBS) $(OPENROAD) -no_init -threads 1 -exit scripts/clock_report.tcl \
	    > $(CHECKS_DIR)/selftest/clock/report.log 2>&1; then \
	  echo "FAIL the clock report passed a tree with a delayed register"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS_DIR)/selftest/clock/report.log | grep -F "$$(cat $(CHECKS_DIR)/selftest/clock/victim)/CLK" || { \
	  tail -n 5 $(CHECKS_DIR)/selftest/clock/report.log; \
	  echo "FAIL the clock report did not name the delayed register $$(cat $(CHECKS_DIR)/selftest/clock/victim)"; exit 1; }
	@echo "clock report selftest: the copy with a delayed register failed as it should"

# Cells of a layout database by origin, with the synthesized count from build/synth unless given
CELL_DB ?= build/eco/gateway_engine.odb
CELL_REPORT ?= $(CHECKS_DIR)/cell_origins.txt

.PHONY: cell-origins

cell-origins:
	CELL_DB=$(CELL_DB) CELL_REPORT=$(CELL_REPORT) $(if $(CELL_SYNTH_COUNT),CELL_SYNTH_COUNT=$(CELL_SYNTH_COUNT)) \
	  $(if $(CELL_ECO_BASE),CELL_ECO_BASE=$(CELL_ECO_BASE)) $(OPENROAD) -no_init -threads 1 -exit scripts/cell_origins.tcl
