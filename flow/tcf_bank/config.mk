# ==============================================================================
# config.mk : tcf_bank partition settings
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = tcf_bank
export DESIGN_NICKNAME = tcf_bank

# ==============================================================================
# Sources and views
# ==============================================================================

TCF_BANK_RTL ?= $(sort $(wildcard $(TCF_ROOT)/rtl/tcf_bank*.sv))

export VERILOG_FILES = $(TCF_BANK_RTL) \
                       $(TCF_ROOT)/rtl/tcf_sram_1r1w_128x64.sv \
                       $(TCF_ROOT)/rtl/tcf_clock_gate.sv

export SDC_FILE        = $(TCF_ROOT)/constraints/tcf_bank.func.sdc
export TCF_SDC_FILES   = $(TCF_ROOT)/constraints/tcf_bank.func.sdc \
                         $(TCF_ROOT)/constraints/tcf_bank.shift.sdc

export ADDITIONAL_LEFS = $(TCF_PLATFORM)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TCF_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline frozen with the RTL, specification section 9
export TCF_CORE_UM   = 78.5 77.3
export TCF_FLOORPLAN     = bank
export PDN_TCL           = $(TCF_SCRIPTS)/pdn_partition.tcl

# Memory straps at half the core pitch, for the two-cut vias to the rails
export TCF_MEMORY_STRAP_PITCH = 2.7

# ==============================================================================
# Placement
# ==============================================================================

# The loop logic is spread below the shared 60%, because the tree, the hold
# buffers and the ECO's gates still have to fit beside it at under 65%.
export PLACE_DENSITY = 0.50

# One free site on each side of every cell keeps the strip between the
# memories and the pins below 65% once the tree and hold buffers are in
# (81.9% without it at global routing, run r11).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# ==============================================================================
# Timing repair
# ==============================================================================

# Repair aims above zero by the margin that the ECO's replace mux needs in
# the loop.
export SETUP_SLACK_MARGIN = 60

# ==============================================================================
# Clock tree
# ==============================================================================

# Longest leaf wire before post_cts.tcl buffers it
export TCF_CLOCK_WIRE_UM = 30

# ==============================================================================
# Routing
# ==============================================================================

export MAX_ROUTING_LAYER = M6
