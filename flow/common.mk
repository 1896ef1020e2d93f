# ==============================================================================
# common.mk : ORFS settings shared by every level
# ==============================================================================

export PLATFORM      = asap7
export FLOW_VARIANT ?= base
export NUM_CORES    ?= 8

export TCF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TCF_SCRIPTS     := $(TCF_ROOT)/flow/scripts
TCF_PLATFORM     = $(FLOW_HOME)/platforms/asap7

# ==============================================================================
# Libraries and corners
# ==============================================================================

# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner; the platform default is the fast one.
export CORNER  = WC
export CORNERS = slow fast

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Partition views carry a typical corner as well
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The register files ship an empty GDS cell
export GDS_ALLOW_EMPTY = fake.*

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS         = -noabc

# The stock FAx1 and HAxp5 adder map is slower than the generic adders here.
export ADDER_MAP_FILE =

# ==============================================================================
# Floorplan
# ==============================================================================

export CORE_UTILIZATION        = 56
export CORE_MARGIN             = 1.0
export FOOTPRINT_TCL           = $(TCF_SCRIPTS)/floorplan.tcl
export PRE_FLOORPLAN_TCL       = $(TCF_SCRIPTS)/pre_floorplan.tcl
export MACRO_ROWS_HALO_X       = 1.0
export MACRO_ROWS_HALO_Y       = 1.0
export MACRO_PLACE_HALO        = 1.0 1.0
export TAPCELL_TCL             = $(TCF_PLATFORM)/openRoad/tapcell.tcl
export POST_MACRO_PLACE_TCL    = $(TCF_SCRIPTS)/post_macro_place.tcl

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TCF_SCRIPTS)/post_global_place.tcl

# ==============================================================================
# Clock tree and timing repair
# ==============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TCF_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(TCF_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# ==============================================================================
# Routing
# ==============================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
