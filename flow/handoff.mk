# Hand-off of both levels: layout, abstract, timing views, netlist, parasitics and constraints

.PHONY: handoff handoff-tile handoff-top

HANDOFF = $(BUILD)/handoff
handoff_files = $(1).gds $(1).lef $(foreach corner,slow typical fast,$(1)_$(corner).lib) $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc

# One level's folder: $(1) level, $(2) folder of its views. The folder is
# collected afresh every time, so its manifest always names the commit that
# it was collected at.
define collect
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(2)/$(1).lef $(foreach corner,slow typical fast,$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(BOLDO_ROOT)/constraints/$(1).func.sdc $(BOLDO_ROOT)/constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
	commit=$$(git -C $(BOLDO_ROOT) rev-parse HEAD) && \
	changes=$$(git -C $(BOLDO_ROOT) status --porcelain) && \
	cd $(HANDOFF)/$(1) && { \
	  echo "# Made by flow/handoff.mk"; \
	  echo "level   $(1)"; \
	  echo "commit  $$commit"; \
	  echo "tree    $$([[ -z $$changes ]] && echo clean || echo dirty)"; \
	  echo; \
	  sha256sum $(call handoff_files,$(1)); \
	} > manifest.txt
	@cat $(HANDOFF)/$(1)/manifest.txt
endef

handoff: handoff-tile handoff-top

handoff-tile: $(TILE_FINAL) $(TILE_ROUTED_VIEWS)
	$(call collect,boldo_tile,$(TILE_ROUTED))

handoff-top: $(TOP_FINAL) $(TOP_VIEW_FILES)
	$(call collect,boldo_sce,$(TOP_VIEWS))
