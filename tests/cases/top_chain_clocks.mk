# ===========================================================================
# top_chain_clocks.mk  Top settings without the aclk chain
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/cottontail/config.mk

export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk
