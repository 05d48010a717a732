# the flow settings that the floorplan check reads, as shell assignments, after a level's config.mk
PLATFORM_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

.PHONY: floorplan-settings
floorplan-settings:
	@echo "export MIN_ROUTING_LAYER='$(MIN_ROUTING_LAYER)' MAX_ROUTING_LAYER='$(MAX_ROUTING_LAYER)'"
	@echo "export CHECK_LEFS='$(strip $(PLATFORM_LEFS) $(ADDITIONAL_LEFS))'"
