# ===========================================================================
# top_routing_layer.mk  Top settings with signal routing stopped at Metal5
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/cottontail/config.mk

export MAX_ROUTING_LAYER = Metal5
