# ============================================================================
# config.mk : layout flow settings for frag_reasm on sky130hd
# ============================================================================

LAYOUT_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LAYOUT_ROOT   := $(patsubst %/,%,$(dir $(LAYOUT_SOURCE)))

export DESIGN_NAME     = frag_reasm
export DESIGN_NICKNAME = frag_reasm
export PLATFORM        = sky130hd

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
SYNTH_DIR ?= $(LAYOUT_ROOT)/build/synth
KIT_DIR   ?= $(LAYOUT_ROOT)/build/kit
SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8

export SYNTH_NETLIST_FILES ?= $(SYNTH_DIR)/frag_reasm.v
export BLOCK_SDC           ?= $(SYNTH_DIR)/frag_reasm.sdc
export LAYOUT_SDC          := $(LAYOUT_SOURCE)/layout.sdc
export SDC_FILE             = $(LAYOUT_SDC)

export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, so both corners read it.
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze: 1.205 mm2 of cells and 3.414 mm2 of
# macros at 55 % utilization and a height of 1.25 times the width give a
# core of 2592 x 3240 um, inside a 10 um margin.
export DIE_AREA            = 0 0 2612 3260
export CORE_AREA           = 10 10 2602 3250

export IO_CONSTRAINTS      = $(LAYOUT_SOURCE)/io_pins.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_SOURCE)/macro_place.tcl
export MACRO_PLACE_HALO    = 5 5
export TAPCELL_TCL         = $(LAYOUT_SOURCE)/tapcell.tcl
export PDN_TCL             = $(LAYOUT_SOURCE)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(LAYOUT_SOURCE)/scan_replace.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.50
export GPL_TIMING_DRIVEN             = 1
# The logic in the middle of the region, between the context table and
# the scoreboard, overflowed global routing on met3 and met1 by 1,831
# tracks (run R17). Routability-driven placement, which swells cells where
# routes crowd, aiming at 80 % of the capacity, brought it to 187 (R20).
export GPL_ROUTABILITY_DRIVEN        = 1
export GLOBAL_PLACEMENT_ARGS         = -routability_target_rc_metric 0.8

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(LAYOUT_SOURCE)/spare_cells.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SOURCE)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(LAYOUT_SOURCE)/capture_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(LAYOUT_SOURCE)/padding.tcl
export POST_DETAIL_PLACE_TCL         = $(LAYOUT_SOURCE)/channel_clear.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The hook builds the tree: an H-tree over the logic region for the
# registers and a branch up the macro channels for the SRAMs and their read
# capture registers, balanced against each other by delay cells. The tree
# stage then keeps that tree. The option that tells it so is the router's
# own, so CTS_ARGS comes from the tool include.
# Port budgets follow the tree, so timing is repaired in the hook once the
# constraints have been read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LAYOUT_SOURCE)/clock_tree.tcl
export POST_CTS_TCL           = $(LAYOUT_SOURCE)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

export PRE_GLOBAL_ROUTE_TCL  = $(LAYOUT_SOURCE)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_SOURCE)/antenna.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_SOURCE)/route_repair.tcl

# The hook repairs antennas after global routing, with a margin.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export NUM_CORES ?= 4
export OR_SEED    = 1
