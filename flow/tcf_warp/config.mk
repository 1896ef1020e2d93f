# ==============================================================================
# config.mk : tcf_warp partition settings
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = tcf_warp
export DESIGN_NICKNAME = tcf_warp

# ==============================================================================
# Sources and views
# ==============================================================================

export VERILOG_FILES = $(sort $(wildcard $(TCF_ROOT)/rtl/tcf_warp*.sv)) \
                       $(TCF_ROOT)/rtl/tcf_sram_sp_128x64.sv \
                       $(TCF_ROOT)/rtl/tcf_sram_sp_256x64.sv \
                       $(TCF_ROOT)/rtl/tcf_clock_gate.sv

export SDC_FILE      = $(TCF_ROOT)/constraints/tcf_warp.func.sdc
export TCF_SDC_FILES = $(TCF_ROOT)/constraints/tcf_warp.func.sdc \
                       $(TCF_ROOT)/constraints/tcf_warp.shift.sdc

export ADDITIONAL_LEFS = $(TCF_PLATFORM)/lef/fakeram_256x64.lef \
                         $(TCF_PLATFORM)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(TCF_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
                         $(TCF_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline frozen with the RTL, specification section 9. The warp lies
# across the top's centre column with the tables and the prev_* pins along
# its north edge.
export TCF_CORE_UM   = 145.8 112.1
export TCF_FLOORPLAN     = warp
export PDN_TCL           = $(TCF_SCRIPTS)/pdn_partition.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# Longest leaf wire before post_cts.tcl buffers it
export TCF_CLOCK_WIRE_UM = 30

# Port registers later than this after the mean get their own clock buffer
export TCF_LATE_REGISTER_PS = 40
export TCF_LATE_PORT_REGISTER_PS = 20

# Hold uncertainty at the memories' clock pins in the repair after the tree,
# the SDC's 10 ps and 20 ps for what the memory inputs lose to routing. The
# repair's 15 ps margin left u_sine_table's wd_in[48] at -1.5 ps in run r22.
export TCF_MEMORY_HOLD_UNCERTAINTY_PS = 30

# ==============================================================================
# Routing
# ==============================================================================

export MAX_ROUTING_LAYER = M6
