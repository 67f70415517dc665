# prints the routing-layer settings of a flow configuration as make reads it, includes and all, for
# the floorplan check: make -s -f scripts/flow_settings.mk CONFIG=FILE
include $(CONFIG)

.PHONY: settings
settings:
	@echo "MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER)"
	@echo "MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)"
