# Boldo-SCE build, checks and hand-off views

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci ci-function ci-flow lint model bench-columns2 cases docs signoff-bench early-tile early-top vt-share scan-cases own-checks clean
.PHONY: signoff signoff-tile signoff-top check-four-state-final check-latency-final check-scan-final check-scan-tile-final
.PHONY: check-scan-top-final check-fanout-final check-vt-final check-vt-tile-final check-vt-top-final check-flat-timing

all: ci

# Flow stages of both levels
-include flow/flow.mk
-include flow/backend.mk
-include flow/top_backend.mk
-include flow/handoff.mk

# RTL lint: warnings in our own files fail, the kit's cell models are only read
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-DECLFILENAME --timescale 1ns/1ps --top-module boldo_sce scripts/lint_waivers.vlt \
	  $(RTL_FILES) tb/models/*.sv $(CELL_MODELS) > build/lint.log 2>&1 || true
	! grep -E '^%(Warning|Error)[^:]*: (rtl|tb)/' build/lint.log

# Reference model self-tests
model:
	$(PYTHON) model/test_boldo_model.py

# The bench built with two columns, the other accepted value of COLUMNS
bench-columns2:
	BOLDO_COLUMNS=2 tests/run_bench.sh

# Test inputs written by the model
cases:
	$(PYTHON) tests/make_cases.py

# Own checks seen failing on a bad input
vt-share:
	! $(PYTHON) scripts/vt_share.py tests/cases/vt_share/too_much_slvt.v
	$(PYTHON) scripts/vt_share.py tests/cases/vt_share/within_limit.v

# Documents build without warnings
docs:
	mkdir -p build/doc
	for file in doc/*.rst; do \
	  $(PYTHON) -m docutils --halt=warning $$file build/doc/$$(basename $$file .rst).html || exit 1; \
	done

# Sign-off of the bench, its coverage and mutants. These runs simulate no
# gate-level netlist: the tile's synthesis netlist stands as its model, for
# the port check alone.
TILE_EARLY_MODEL = -D tile_model=build/boldo_tile/1_synth.v

signoff-bench: $(BUILD)/boldo_tile/1_synth.odb
	signoff run signoff/boldo_sce.toml --only lock,design,bench,mutants,coverage $(TILE_EARLY_MODEL) -j $(THREADS) --out build/signoff/bench

# Constraints and taps of each level before routing
early-tile: $(BUILD)/boldo_tile/5_place.odb
	signoff run signoff/boldo_tile.toml --early build/boldo_tile/5_place.odb -j $(THREADS) --out build/signoff/early-tile

# The top's run reads the tile's views from the folder that it was built on
early-top: $(BUILD)/boldo_sce/1_synth.odb
	signoff run signoff/boldo_sce.toml --early build/boldo_sce/1_synth.v -D tile_views=$(patsubst $(BOLDO_ROOT)/%,%,$(TILE_VIEWS)) $(TILE_EARLY_MODEL) \
	  -j $(THREADS) --out build/signoff/early-top

# The scan shift check on small netlists, each good one passing and each bad
# one failing
SCAN_GOOD_TILE = tile tile_deep_clock
SCAN_BAD_TILE = tile_cut tile_gate_closed tile_negedge tile_enable_low tile_unknown_cell
SCAN_GOOD_TOP = top
SCAN_BAD_TOP = top_mixed_clocks top_synchronizer top_tile_first
SCAN_CASES = tests/cases/scan_shift

scan-cases:
	@mkdir -p build/scan_check
	@for name in $(SCAN_GOOD_TILE); do \
	  SCAN_WORK=build/scan_check/cases/$$name scripts/scan_shift.sh boldo_tile $(SCAN_CASES)/$$name.v > build/scan_check/$$name.log 2>&1 \
	    || { tail -5 build/scan_check/$$name.log; echo "scan case $$name failed"; exit 1; }; echo "scan case $$name passes"; done
	@for name in $(SCAN_BAD_TILE); do \
	  ! SCAN_WORK=build/scan_check/cases/$$name scripts/scan_shift.sh boldo_tile $(SCAN_CASES)/$$name.v > build/scan_check/$$name.log 2>&1 \
	    || { echo "scan case $$name passed, but must fail"; exit 1; }; echo "scan case $$name fails"; done
	@for name in $(SCAN_GOOD_TOP); do \
	  SCAN_WORK=build/scan_check/cases/$$name scripts/scan_shift.sh boldo_sce $(SCAN_CASES)/$$name.v $(SCAN_CASES)/tile.v > build/scan_check/$$name.log 2>&1 \
	    || { tail -5 build/scan_check/$$name.log; echo "scan case $$name failed"; exit 1; }; echo "scan case $$name passes"; done
	@for name in $(SCAN_BAD_TOP); do \
	  ! SCAN_WORK=build/scan_check/cases/$$name scripts/scan_shift.sh boldo_sce $(SCAN_CASES)/$$name.v $(SCAN_CASES)/tile.v > build/scan_check/$$name.log 2>&1 \
	    || { echo "scan case $$name passed, but must fail"; exit 1; }; echo "scan case $$name fails"; done

# Own checks that need no layout, each also run on a bad input
own-checks: vt-share
	scripts/four_state.sh rtl
	tests/cases/four_state/run.sh
	scripts/reg_port_check.sh
	tests/cases/reg_port/run.sh
	tests/cases/flat_timing/run.sh

# Continuous integration: function in the background, the tile's flow to
# placement beside it. CI never routes, so the top is synthesized on the
# placed tile's abstract.
ci: lint model docs own-checks
	$(MAKE) -j 2 TILE_VIEW_SOURCE=placed ci-function ci-flow

ci-function: signoff-bench scan-cases

ci-flow: early-tile early-top ci-floorplan

# The tile's floorplan and scan targets, and the check seen failing on a tile
# whose clock pin was moved to the south edge
ci-floorplan: $(BUILD)/boldo_tile/5_place.odb
	BOLDO_LEVEL=boldo_tile BOLDO_DB=build/boldo_tile/5_place.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	BOLDO_DB=build/boldo_tile/5_place.odb BOLDO_BAD_DB=build/boldo_tile/bad_pin.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_floorplan/turn_tile_pin.tcl
	! BOLDO_LEVEL=boldo_tile BOLDO_DB=build/boldo_tile/bad_pin.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Sign-off of both levels, rebuilt to GDS where needed, and our own checks on
# the final netlists. Every check runs even after another has failed, and the
# summary gives each one's verdict. Only SIGNOFF PASS counts as a pass for a
# level, so make signoff succeeds only when the design is signed off.
CHECKS = $(BUILD)/checks
SIGNOFF_CHECKS = signoff-tile signoff-top check-four-state-final check-latency-final check-scan-tile-final \
  check-scan-top-final check-fanout-final check-vt-tile-final check-vt-top-final check-flat-timing
TILE_FINAL_V = $(BUILD)/boldo_tile/final.v
TOP_FINAL_V = $(BUILD)/boldo_sce/final.v

ifeq ($(TILE_VIEW_SOURCE),placed)
ifneq ($(filter signoff signoff-top handoff handoff-top,$(MAKECMDGOALS)),)
$(error sign-off and hand-off take the top built on the routed tile, not on its placed abstract)
endif
endif

# The tile's sign-off run and the top's stages need nothing of each other,
# so the first make runs them side by side once the tile is built; the
# second runs the other checks one at a time. A stage's result does not depend on what
# runs beside it, since its thread count is fixed (flow/flow.mk).
signoff:
	@rm -rf $(CHECKS)
	-$(MAKE) -k -j2 signoff-tile signoff-top-inputs
	-$(MAKE) -k -j1 $(filter-out signoff-tile,$(SIGNOFF_CHECKS))
	@echo "Sign-off summary"
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  if [[ -f $(CHECKS)/$$check.status ]]; then \
	    line=$$(cat $(CHECKS)/$$check.status); \
	  else \
	    line=$$(printf '%-22s FAIL  not run, a step that it needs failed' $$check); \
	  fi; \
	  echo "$$line"; \
	  [[ $$(echo "$$line" | awk '{print $$2}') == PASS ]] || failed=1; \
	done; \
	exit $$failed

# One check: $(1) name, $(2) command, $(3) pattern that the output's last line
# must match to pass. The output goes to a log, and the verdict with that last
# line to a status line for the summary. A sign-off run that ends open exits 0
# as the command does, but is no pass.
define run_check
	@mkdir -p $(CHECKS)
	@set -o pipefail; cd $(BOLDO_ROOT) && { $(2); } 2>&1 | tee $(CHECKS)/$(1).log; status=$$?; \
	  last=$$(tail -n 1 $(CHECKS)/$(1).log); \
	  verdict=FAIL; \
	  if [[ $$status -eq 0 ]]; then verdict=OPEN; fi; \
	  if [[ $$status -eq 0 ]] && grep -q -E '$(3)' <<< "$$last"; then verdict=PASS; fi; \
	  printf '%-22s %-4s  %s\n' $(1) $$verdict "$$last" > $(CHECKS)/$(1).status; \
	  exit $$status
endef

signoff-tile: $(BUILD)/boldo_tile/1_synth.odb $(TILE_FINAL) $(TILE_ROUTED_VIEWS)
	$(call run_check,$@,signoff run signoff/boldo_tile.toml -j $(THREADS) --out build/signoff/boldo_tile,^SIGNOFF PASS)

# Everything that the top's sign-off run and the own checks read
.PHONY: signoff-top-inputs
signoff-top-inputs: $(BUILD)/boldo_sce/1_synth.odb $(TOP_FINAL) $(BUILD)/boldo_sce/power_sources.toml $(TILE_ROUTED_VIEWS) \
  $(BUILD)/boldo_tile/final.gds

# The top's run needs the tile's own run, which make signoff makes first
signoff-top: $(BUILD)/boldo_sce/1_synth.odb $(TOP_FINAL) $(BUILD)/boldo_sce/power_sources.toml $(TILE_ROUTED_VIEWS) $(BUILD)/boldo_tile/final.gds
	$(call run_check,$@,signoff run signoff/boldo_sce.toml -j $(THREADS) --out build/signoff/boldo_sce,^SIGNOFF PASS)

check-four-state-final: $(TOP_FINAL) $(TILE_FINAL)
	$(call run_check,$@,FOUR_STATE_WORK=$(BUILD)/four_state/final scripts/four_state.sh netlist $(TOP_FINAL_V) $(TILE_FINAL_V))

check-latency-final: $(TOP_FINAL) $(TILE_FINAL)
	$(call run_check,$@,$(PYTHON) scripts/latency.py $(TOP_FINAL_V) $(TILE_FINAL_V) --report $(BUILD)/reports/latency.final.txt --work $(BUILD)/latency/final)

check-scan-final: check-scan-tile-final check-scan-top-final

check-scan-tile-final: $(TILE_FINAL)
	$(call run_check,$@,SCAN_WORK=$(BUILD)/scan_check/boldo_tile/final scripts/scan_shift.sh boldo_tile $(TILE_FINAL_V))

check-scan-top-final: $(TOP_FINAL) $(TILE_FINAL)
	$(call run_check,$@,SCAN_WORK=$(BUILD)/scan_check/boldo_sce/final scripts/scan_shift.sh boldo_sce $(TOP_FINAL_V) $(TILE_FINAL_V))

check-fanout-final: $(TOP_FINAL)
	$(call run_check,$@,$(call fanout,$(BUILD)/boldo_sce/final.odb,$(BUILD)/boldo_sce/reports/fanout.final.txt))

check-vt-final: check-vt-tile-final check-vt-top-final

check-vt-tile-final: $(TILE_FINAL)
	$(call run_check,$@,$(PYTHON) scripts/vt_share.py $(TILE_FINAL_V))

check-vt-top-final: $(TOP_FINAL)
	$(call run_check,$@,$(PYTHON) scripts/vt_share.py $(TOP_FINAL_V))

check-flat-timing: $(TOP_FINAL) $(TILE_FINAL)
	$(call run_check,$@,scripts/flat_timing.sh $(TOP_FINAL_V) $(BUILD)/boldo_sce/final.spef $(TILE_FINAL_V) $(BUILD)/boldo_tile/final.spef $(BUILD)/reports/flat_timing)

clean:
	rm -rf build/boldo_tile build/boldo_sce build/signoff build/handoff build/checks
