# Port partition

export DESIGN_NAME = dmc_port
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# register file macros, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)
export TYPICAL_MACRO_LIBS = $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan: two columns of five macros, power grid ending on M6
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/place_regfiles.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl

# clock tree: the macros' clock pins join the register tree
export CTS_DETACHED_MACROS = fakeregfile_64x64

# placement
export PLACE_DENSITY = 0.60

# routing
export MAX_ROUTING_LAYER = M6
