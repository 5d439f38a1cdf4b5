# boldo_sce back end: register cloning, clock tree, routing, slow-pin reroute, finishing, views

.PHONY: top-clone top-cts top-groute top-route top-eco top-close top-slew top-final top-gds top-views

TOP_BUILD = $(BUILD)/boldo_sce
TOP_FAST_LIBS = $(FAST_LIBS) $(MEMORY_LIBS) $(TILE_VIEWS)/boldo_tile_fast.lib
TOP_TYPICAL_LIBS = $(TYPICAL_LIBS) $(MEMORY_LIBS) $(TILE_VIEWS)/boldo_tile_typical.lib
TOP_FINAL = $(foreach suffix,odb v def spef gds,$(TOP_BUILD)/final.$(suffix))
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_FILES = $(TOP_VIEWS)/boldo_sce.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/boldo_sce_$(corner).lib)
fanout = cd $(BOLDO_ROOT) && FANOUT_DB=$(1) FANOUT_REPORT=$(2) openroad -no_init -no_splash -exit scripts/fanout.tcl

top-clone: $(TOP_BUILD)/5_1_clone.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-groute: $(TOP_BUILD)/7_0_groute.odb
top-route: $(TOP_BUILD)/7_route.odb
top-eco: $(TOP_BUILD)/7_1_eco.odb
top-close: $(TOP_BUILD)/7_2_close.odb
top-slew: $(TOP_BUILD)/7_3_slew.odb
top-final top-gds: $(TOP_FINAL)
top-views: $(TOP_VIEW_FILES)

# Loads of the broadcast, issue and skip registers before and after cloning.
# Only the second report must pass.
$(eval $(call stamp_rule,top_clone,$(BOLDO_ROOT)/flow/boldo_sce/clone.tcl $(BOLDO_ROOT)/flow/boldo_sce/chains.tcl))
$(TOP_BUILD)/5_1_clone.odb: $(TOP_BUILD)/5_place.odb $(STAMPS)/top_clone
	@mkdir -p $(TOP_BUILD)/reports
	-$(call fanout,$<,$(TOP_BUILD)/reports/fanout.place.txt)
	$(call run_stage,boldo_sce,flow/boldo_sce/clone.tcl,5_1_clone,$(TOP_LIBS))
	$(call fanout,$@,$(TOP_BUILD)/reports/fanout.clone.txt)

# The tree is built again whenever the tile's views change, as they do when
# the tile's routed views replace an earlier set. The tree and the shift
# mode's hold repair take one session, the functional repair another.
$(eval $(call stamp_rule,top_cts,$(BOLDO_ROOT)/flow/boldo_sce/cts.tcl $(TILE_VIEW_FILES)))
$(STAMPS)/top_cts: $(TILE_VIEW_FILES)
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_1_clone.odb $(STAMPS)/top_cts
	$(call run_stage,boldo_sce,flow/boldo_sce/cts.tcl,6_1_tree,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_CTS_STEP=tree)
	$(call run_stage,boldo_sce,flow/boldo_sce/cts.tcl,6_cts,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_CTS_STEP=func)

# Global routing with its repair, then detailed routing, each a session
# with its own database. Only the detailed router takes more than the usual
# threads.
$(eval $(call stamp_rule,top_route,$(BOLDO_ROOT)/flow/boldo_sce/route.tcl))
$(TOP_BUILD)/7_0_groute.odb: $(TOP_BUILD)/6_cts.odb $(STAMPS)/top_route
	$(call run_stage,boldo_sce,flow/boldo_sce/route.tcl,7_0_groute,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_ROUTE_STEP=global)

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/7_0_groute.odb $(STAMPS)/top_route
	$(call run_stage,boldo_sce,flow/boldo_sce/route.tcl,7_route,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_ROUTE_STEP=detailed BOLDO_ROUTE_THREADS=$(TOP_ROUTE_THREADS))

# Timing ECO on the routed database, one session a mode: the shift repair
# first, then the functional one, which routes again only the nets that
# either has changed, and skips detailed routing when none has.
$(eval $(call stamp_rule,top_eco,$(BOLDO_ROOT)/flow/boldo_sce/eco.tcl $(BOLDO_ROOT)/flow/boldo_sce/router_stops.tcl))
$(TOP_BUILD)/7_1_eco.odb: $(TOP_BUILD)/7_route.odb $(STAMPS)/top_eco
	$(call run_stage,boldo_sce,flow/boldo_sce/eco.tcl,7_1_eco_shift,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_ECO_STEP=shift)
	$(call run_stage,boldo_sce,flow/boldo_sce/eco.tcl,7_1_eco,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) BOLDO_ECO_STEP=func)

# Closing ECO on the ECO's extracted wires: setup by sizing, hold, slew, late
# port registers and slow clock leaves, mended at the pins that miss, with
# only the changed nets routed again. One session a mode: the functional
# rounds, one more functional round for what sign-off found after them
# (the fix step), a round on the fix step's wires (the trim step), then the
# shift mode's hold.
$(eval $(call stamp_rule,top_close,$(BOLDO_ROOT)/flow/boldo_sce/close.tcl $(BOLDO_ROOT)/flow/boldo_sce/router_stops.tcl $(BOLDO_ROOT)/flow/boldo_sce/reroute_window.tcl))
$(TOP_BUILD)/7_2_close.odb: $(TOP_BUILD)/7_1_eco.odb $(STAMPS)/top_close
	$(call run_stage,boldo_sce,flow/boldo_sce/close.tcl,7_2_close_func,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_TYPICAL_LIBS="$(TOP_TYPICAL_LIBS)" BOLDO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) BOLDO_CLOSE_STEP=func)
	$(call run_stage,boldo_sce,flow/boldo_sce/close.tcl,7_2_close_fix,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_TYPICAL_LIBS="$(TOP_TYPICAL_LIBS)" BOLDO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) BOLDO_CLOSE_STEP=fix)
	$(call run_stage,boldo_sce,flow/boldo_sce/close.tcl,7_2_close_trim,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_TYPICAL_LIBS="$(TOP_TYPICAL_LIBS)" BOLDO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) BOLDO_CLOSE_STEP=trim)
	$(call run_stage,boldo_sce,flow/boldo_sce/close.tcl,7_2_close,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_TYPICAL_LIBS="$(TOP_TYPICAL_LIBS)" BOLDO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) BOLDO_CLOSE_STEP=shift)

# Nets into cell pins still over the slew target at SS are routed again on
# new guides (flow/boldo_sce/slew_route.tcl).
$(eval $(call stamp_rule,top_slew,$(BOLDO_ROOT)/flow/boldo_sce/slew_route.tcl))
$(TOP_BUILD)/7_3_slew.odb: $(TOP_BUILD)/7_2_close.odb $(STAMPS)/top_slew
	$(call run_stage,boldo_sce,flow/boldo_sce/slew_route.tcl,7_3_slew,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_ROUTE_THREADS=$(TOP_ROUTE_THREADS))

# The tile's own layout goes into the top's GDS. The fanout report is written
# here but judged by check-fanout-final, so that a miss does not stop the
# stages and checks after this one.
$(eval $(call stamp_rule,top_finish,$(BOLDO_ROOT)/flow/boldo_sce/finish.tcl))
$(TOP_FINAL) &: $(TOP_BUILD)/7_3_slew.odb $(STAMPS)/top_finish $(BUILD)/boldo_tile/final.gds
	$(call run_stage,boldo_sce,flow/boldo_sce/finish.tcl,8_finish,$(TOP_LIBS),BOLDO_FAST_LIBS="$(TOP_FAST_LIBS)" BOLDO_TILE_GDS=$(BUILD)/boldo_tile/final.gds BOLDO_TILE_LEF=$(TILE_VIEWS)/boldo_tile.lef)
	-$(call fanout,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/reports/fanout.final.txt)

# Hand-off views, one corner a session, each with the tile's view of that
# corner. The memories have a typical view only, which every corner takes.
$(eval $(call stamp_rule,top_views,$(BOLDO_ROOT)/flow/boldo_sce/views.tcl))
$(TOP_VIEW_FILES) &: $(TOP_FINAL) $(STAMPS)/top_views
	@mkdir -p $(TOP_VIEWS)
	$(call run_stage,boldo_sce,flow/boldo_sce/views.tcl,9_views_slow,$(MEMORY_LIBS) $(TILE_VIEWS)/boldo_tile_slow.lib,BOLDO_CORNER=slow)
	$(call run_stage,boldo_sce,flow/boldo_sce/views.tcl,9_views_typical,$(MEMORY_LIBS) $(TILE_VIEWS)/boldo_tile_typical.lib,BOLDO_CORNER=typical,$(TYPICAL_LIBS))
	$(call run_stage,boldo_sce,flow/boldo_sce/views.tcl,9_views_fast,$(MEMORY_LIBS) $(TILE_VIEWS)/boldo_tile_fast.lib,BOLDO_CORNER=fast,$(FAST_LIBS))

# The layout pictures stay in the build folder, so that a build leaves the
# checkout as it was (the hand-off manifest records whether it is clean).
# This target copies them into runs/, for a record that is to be committed.
.PHONY: pictures
pictures:
	cp $(TOP_BUILD)/reports/route.png $(BOLDO_ROOT)/runs/boldo_sce-route.png
	cp $(TOP_BUILD)/reports/final.png $(BOLDO_ROOT)/runs/boldo_sce-final.png
