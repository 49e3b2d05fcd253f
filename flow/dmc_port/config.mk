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

# floorplan: two columns of five macros, power grid ending on M6. Each
# column's 290 pins a macro leave on M4 and M5 through a 3 um strip without
# rows: with 2 um, and the rows beyond filled with hold cells, the router
# found no path in front of the write buffer (DRT-0255).
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/place_regfiles.tcl
export MACRO_ROWS_HALO_X = 3
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_port.tcl
# supply vias onto the register files' M4 bars with pads of odd height
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_via_widths.tcl

# clock tree: the macros' clock pins join the register tree
export CTS_DETACHED_MACROS = fakeregfile_64x64

# placement
export PLACE_DENSITY = 0.60

# Repair keeps slew 20% and capacitance 15% inside their limits, to cover the
# step from placement and global route estimates to the routed extraction:
# with no margin, a 130-load select net in the block between the register
# file columns (70 um across) reached 430 ps against the 320 ps limit once
# routed, on 42 pins.
export SLEW_MARGIN = 20
export CAP_MARGIN = 15

# routing
export MAX_ROUTING_LAYER = M6
