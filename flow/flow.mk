# Implementation flow: ORFS synthesis, then our own OpenROAD stages

BOLDO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := $(BOLDO_ROOT)/build

# Threads
# A stage repeats exactly only at the thread count it was run with, so the
# counts are fixed here and make's command line cannot change them. Each
# stage also runs without address randomization: the tools order some pins
# by their addresses, and with it two runs of one stage gave the same
# netlist and placement with pins listed in another order on 210 nets
# (runs/build-repeat-1.rst).
override NUM_CORES := 4
override TOP_CORES := 8
override ROUTE_THREADS := 8
# The top's detailed routing alone takes 14 threads: no other stage runs
# beside it in a build, and its routes take about an hour even at that count.
override TOP_ROUTE_THREADS := 14

# Libraries of the three flavours that synthesis may use, by corner
SLOW_LIBS := $(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))
TYPICAL_LIBS := $(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_2*.lib*))
FAST_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_FF_nldm_2*.lib*)))
MEMORY_LIBS := $(foreach name,fakeram7_256x32 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The platform lists DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin. Our stages may size the scan flops that they
# put in, so SDF* is barred in synthesis only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
STAGE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

design_files = $(addprefix $(BOLDO_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1)))
TILE_SOURCES = $(call design_files,$(BOLDO_ROOT)/designs/boldo_tile.json)
TOP_SOURCES = $(call design_files,$(BOLDO_ROOT)/design.json)

# One OpenROAD stage: $(1) level, $(2) script, $(3) log name, $(4) extra
# libraries, $(5) extra environment, $(6) standard cell libraries in place of
# the slow ones
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "openroad $(2) > $(BUILD)/$(1)/logs/$(3).log"
	@cd $(BOLDO_ROOT) && : > $(BUILD)/$(1)/logs/$(3).log && rm -f $(BUILD)/$(1)/logs/$(3).time && \
	for attempt in 1 2 3 4 5 6; do \
	  env BOLDO_ROOT=$(BOLDO_ROOT) BOLDO_LEVEL=$(1) BOLDO_BUILD=$(BUILD)/$(1) BOLDO_ATTEMPT=$$attempt \
	  BOLDO_SDC=$(BOLDO_ROOT)/constraints/$(1).func.sdc BOLDO_LIBS="$(or $(6),$(SLOW_LIBS)) $(4)" $(5) \
	  BOLDO_DONT_USE='$(STAGE_DONT_USE)' PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  /usr/bin/time -a -f '$(3) %e s %M kB' -o $(BUILD)/$(1)/logs/$(3).time \
	  setarch $$(uname -m) -R openroad -no_init -no_splash -threads $(if $(filter boldo_sce,$(1)),$(TOP_CORES),$(NUM_CORES)) -exit $(2) >> $(BUILD)/$(1)/logs/$(3).log 2>&1; \
	  status=$$?; [[ $$status -eq 3 ]] || break; \
	  echo "$(3): attempt $$attempt asks for another (exit status 3)"; \
	done; \
	[[ $$status -eq 0 ]] || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@cat $(BUILD)/$(1)/logs/$(3).time
	@database=$(BUILD)/$(1)/$(if $(filter 8_finish,$(3)),final,$(3)).odb; \
	  if [[ -f $$database ]]; then sha256sum $$database | cut -d' ' -f1 | tee $(BUILD)/$(1)/logs/$(3).sha256; fi
endef

# A stage session that ends with exit status 3 asks to be run again: the
# ECO and closing stages do so when a detailed route stops on a pin without
# access, since a second route in the same session keeps the stopped one's
# state (runs/boldo_sce-eco-7.rst), and the ECO's functional step when its
# route leaves violations, the next attempt resuming from the routed
# database it wrote (flow/boldo_sce/eco.tcl, Violations beside a macro), as
# do the closing stage's steps (flow/boldo_sce/close.tcl, Violations left
# by a route).
# BOLDO_ATTEMPT counts the attempts, at most six; the log holds them all,
# and the time file has a line for each.

# Content stamps
# A stage depends on a stamp that holds the hash of its committed inputs and
# is rewritten only when that hash changes, so a checkout laid anew, with new
# dates and the same content, redoes no stage. Every stage script sources
# flow/common.tcl, so its content goes into every stamp.
.PHONY: FORCE
FORCE:

STAMPS := $(BUILD)/stamps

define stamp_rule
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@$(BOLDO_ROOT)/scripts/content_stamp.sh $$@ $(BOLDO_ROOT)/flow/common.tcl $(2)
endef

.PHONY: tile-synth tile-synth-columns2 tile-floorplan tile-scan tile-pdn tile-place tile-abstract
.PHONY: top-synth top-floorplan top-scan top-pdn top-bumps top-place check-floorplan

# Tile synthesis
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(BOLDO_ROOT)/flow/boldo_tile/config.mk WORK_HOME=$(BUILD)/boldo_tile/orfs
TILE_RESULTS = $(BUILD)/boldo_tile/orfs/results/asap7/boldo_tile

tile-synth: $(BUILD)/boldo_tile/1_synth.odb

$(eval $(call stamp_rule,tile_synth,$(TILE_SOURCES) $(BOLDO_ROOT)/flow/boldo_tile/config.mk $(BOLDO_ROOT)/constraints/boldo_tile.func.sdc))
$(BUILD)/boldo_tile/1_synth.odb: $(STAMPS)/tile_synth
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	cp $(TILE_RESULTS)/base/1_2_yosys.v $(BUILD)/boldo_tile/1_synth.v
	cp $(BUILD)/boldo_tile/orfs/reports/asap7/boldo_tile/base/synth_stat.txt $(BUILD)/boldo_tile/synth_stat.txt
	cp $(TILE_RESULTS)/base/1_synth.odb $@
	@mkdir -p $(BUILD)/boldo_tile/logs
	sha256sum $@ | cut -d' ' -f1 | tee $(BUILD)/boldo_tile/logs/1_synth.sha256

# The two-column build is synthesized for its cell count only
tile-synth-columns2:
	$(TILE_ORFS) FLOW_VARIANT=columns2 'VERILOG_DEFINES=-D BOLDO_COLUMNS=2' clean_synth
	$(TILE_ORFS) FLOW_VARIANT=columns2 'VERILOG_DEFINES=-D BOLDO_COLUMNS=2' synth
	cp $(BUILD)/boldo_tile/orfs/reports/asap7/boldo_tile/columns2/synth_stat.txt $(BUILD)/boldo_tile/synth_stat.columns2.txt

# Tile stages
tile-floorplan: $(BUILD)/boldo_tile/2_floorplan.odb
tile-scan: $(BUILD)/boldo_tile/3_scan.odb
tile-pdn: $(BUILD)/boldo_tile/4_pdn.odb
tile-place: $(BUILD)/boldo_tile/5_place.odb

$(eval $(call stamp_rule,tile_floorplan,$(BOLDO_ROOT)/flow/boldo_tile/floorplan.tcl $(BOLDO_ROOT)/flow/common.tcl))
$(BUILD)/boldo_tile/2_floorplan.odb: $(BUILD)/boldo_tile/1_synth.odb $(STAMPS)/tile_floorplan
	$(call run_stage,boldo_tile,flow/boldo_tile/floorplan.tcl,2_floorplan)

$(eval $(call stamp_rule,tile_scan,$(BOLDO_ROOT)/flow/scan.tcl))
$(BUILD)/boldo_tile/3_scan.odb: $(BUILD)/boldo_tile/2_floorplan.odb $(STAMPS)/tile_scan
	$(call run_stage,boldo_tile,flow/scan.tcl,3_scan)

$(eval $(call stamp_rule,tile_pdn,$(BOLDO_ROOT)/flow/boldo_tile/pdn.tcl))
$(BUILD)/boldo_tile/4_pdn.odb: $(BUILD)/boldo_tile/3_scan.odb $(STAMPS)/tile_pdn
	$(call run_stage,boldo_tile,flow/boldo_tile/pdn.tcl,4_pdn)

$(eval $(call stamp_rule,tile_place,$(BOLDO_ROOT)/flow/place.tcl $(BOLDO_ROOT)/flow/boldo_tile/chains.tcl))
$(BUILD)/boldo_tile/5_place.odb: $(BUILD)/boldo_tile/4_pdn.odb $(STAMPS)/tile_place
	$(call run_stage,boldo_tile,flow/place.tcl,5_place)

# The top is built on the tile's routed views, or with TILE_VIEW_SOURCE=placed
# on an abstract of the placed tile, for CI, which never routes. Both sets
# have the same files, and every stage of the top reads the chosen one.
TILE_VIEW_SOURCE ?= routed
tile_view_files = $(1)/boldo_tile.lef $(foreach corner,slow typical fast,$(1)/boldo_tile_$(corner).lib)
TILE_ROUTED = $(BUILD)/boldo_tile/views
TILE_ROUTED_VIEWS = $(call tile_view_files,$(TILE_ROUTED))
TILE_PLACED = $(BUILD)/boldo_tile/placed
TILE_ABSTRACT = $(call tile_view_files,$(TILE_PLACED)/views)

ifeq ($(TILE_VIEW_SOURCE),routed)
TILE_VIEWS = $(TILE_ROUTED)
else ifeq ($(TILE_VIEW_SOURCE),placed)
TILE_VIEWS = $(TILE_PLACED)/views
else
$(error TILE_VIEW_SOURCE is routed or placed, not '$(TILE_VIEW_SOURCE)')
endif
TILE_VIEW_FILES = $(call tile_view_files,$(TILE_VIEWS))

# Tile abstract from the placed tile, one corner a session. The script writes
# into views/ under its build folder, so it is given a folder of its own that
# links the placed database, and never writes over the routed views.
tile-abstract: $(TILE_ABSTRACT)

$(eval $(call stamp_rule,tile_abstract,$(BOLDO_ROOT)/flow/boldo_tile/abstract.tcl))
$(TILE_ABSTRACT) &: $(BUILD)/boldo_tile/5_place.odb $(STAMPS)/tile_abstract
	@mkdir -p $(TILE_PLACED)/views
	ln -sf ../5_place.odb $(TILE_PLACED)/5_place.odb
	$(call run_stage,boldo_tile,flow/boldo_tile/abstract.tcl,6_abstract_slow,,BOLDO_CORNER=slow BOLDO_BUILD=$(TILE_PLACED))
	$(call run_stage,boldo_tile,flow/boldo_tile/abstract.tcl,6_abstract_typical,,BOLDO_CORNER=typical BOLDO_BUILD=$(TILE_PLACED),$(TYPICAL_LIBS))
	$(call run_stage,boldo_tile,flow/boldo_tile/abstract.tcl,6_abstract_fast,,BOLDO_CORNER=fast BOLDO_BUILD=$(TILE_PLACED),$(FAST_LIBS))

# Top synthesis, with the tile as a black box read from its views. The placed
# abstract also goes into the stamp, so that a change of source redoes
# synthesis even where the chosen files are older than the netlist.
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(BOLDO_ROOT)/flow/boldo_sce/config.mk WORK_HOME=$(BUILD)/boldo_sce/orfs TILE_VIEWS=$(TILE_VIEWS)
TOP_RESULTS = $(BUILD)/boldo_sce/orfs/results/asap7/boldo_sce
TOP_SYNTH_VIEWS = $(if $(filter placed,$(TILE_VIEW_SOURCE)),$(TILE_ABSTRACT))

top-synth: $(BUILD)/boldo_sce/1_synth.odb

$(eval $(call stamp_rule,top_synth,$(TOP_SOURCES) $(BOLDO_ROOT)/flow/boldo_sce/config.mk $(BOLDO_ROOT)/flow/boldo_sce/register_names.tcl $(BOLDO_ROOT)/flow/boldo_sce/alias_map.v $(BOLDO_ROOT)/constraints/boldo_sce.func.sdc $(TOP_SYNTH_VIEWS)))
$(STAMPS)/top_synth: $(TOP_SYNTH_VIEWS)
$(BUILD)/boldo_sce/1_synth.odb: $(TILE_VIEW_FILES) $(STAMPS)/top_synth
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/base/1_2_yosys.v $(BUILD)/boldo_sce/1_synth.v
	cp $(BUILD)/boldo_sce/orfs/reports/asap7/boldo_sce/base/synth_stat.txt $(BUILD)/boldo_sce/synth_stat.txt
	cp $(TOP_RESULTS)/base/1_synth.odb $@
	@mkdir -p $(BUILD)/boldo_sce/logs
	sha256sum $@ | cut -d' ' -f1 | tee $(BUILD)/boldo_sce/logs/1_synth.sha256

# Top stages
top-floorplan: $(BUILD)/boldo_sce/2_floorplan.odb
top-scan: $(BUILD)/boldo_sce/3_scan.odb
top-pdn: $(BUILD)/boldo_sce/4_pdn.odb
top-place: $(BUILD)/boldo_sce/5_place.odb

TOP_LIBS = $(MEMORY_LIBS) $(TILE_VIEWS)/boldo_tile_slow.lib

$(eval $(call stamp_rule,top_floorplan,$(BOLDO_ROOT)/flow/boldo_sce/floorplan.tcl $(BOLDO_ROOT)/flow/common.tcl))
$(BUILD)/boldo_sce/2_floorplan.odb: $(BUILD)/boldo_sce/1_synth.odb $(STAMPS)/top_floorplan
	$(call run_stage,boldo_sce,flow/boldo_sce/floorplan.tcl,2_floorplan,$(TOP_LIBS))

$(eval $(call stamp_rule,top_scan,$(BOLDO_ROOT)/flow/scan.tcl))
$(BUILD)/boldo_sce/3_scan.odb: $(BUILD)/boldo_sce/2_floorplan.odb $(STAMPS)/top_scan
	$(call run_stage,boldo_sce,flow/scan.tcl,3_scan,$(TOP_LIBS))

$(eval $(call stamp_rule,top_pdn,$(BOLDO_ROOT)/flow/boldo_sce/pdn.tcl))
$(BUILD)/boldo_sce/4_pdn.odb: $(BUILD)/boldo_sce/3_scan.odb $(STAMPS)/top_pdn
	$(call run_stage,boldo_sce,flow/boldo_sce/pdn.tcl,4_pdn,$(TOP_LIBS))

# Bump feed points for sign-off's static drop analysis
top-bumps: $(BUILD)/boldo_sce/power_sources.toml
$(eval $(call stamp_rule,top_bumps,$(BOLDO_ROOT)/flow/boldo_sce/bumps.tcl))
$(BUILD)/boldo_sce/power_sources.toml: $(BUILD)/boldo_sce/4_pdn.odb $(STAMPS)/top_bumps
	$(call run_stage,boldo_sce,flow/boldo_sce/bumps.tcl,4_bumps,$(TOP_LIBS))

$(eval $(call stamp_rule,top_place,$(BOLDO_ROOT)/flow/boldo_sce/place.tcl $(BOLDO_ROOT)/flow/boldo_sce/chains.tcl $(BOLDO_ROOT)/flow/common.tcl))
$(BUILD)/boldo_sce/5_place.odb: $(BUILD)/boldo_sce/4_pdn.odb $(STAMPS)/top_place
	$(call run_stage,boldo_sce,flow/boldo_sce/place.tcl,5_place,$(TOP_LIBS))

# Floorplan and scan targets of both placed levels
check-floorplan: $(BUILD)/boldo_tile/5_place.odb $(BUILD)/boldo_sce/5_place.odb
	cd $(BOLDO_ROOT) && BOLDO_LEVEL=boldo_tile BOLDO_DB=$(BUILD)/boldo_tile/5_place.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	cd $(BOLDO_ROOT) && BOLDO_LEVEL=boldo_sce BOLDO_DB=$(BUILD)/boldo_sce/5_place.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
