# ==============================================================================
# config.mk : tcf_top settings
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = tcf_top
export DESIGN_NICKNAME = tcf_top

# ==============================================================================
# Sources and views
# ==============================================================================

# The partitions are black boxes here, read only for their ports
export VERILOG_FILES    = $(sort $(wildcard $(TCF_ROOT)/rtl/tcf_*.sv))
export SYNTH_BLACKBOXES = tcf_bank tcf_warp

# Flat, so that the crossing registers named in the constraints keep one name
export SYNTH_HIERARCHICAL = 0

export SDC_FILE      = $(TCF_ROOT)/constraints/tcf_top.func.sdc
export TCF_SDC_FILES = $(TCF_ROOT)/constraints/tcf_top.func.sdc \
                       $(TCF_ROOT)/constraints/tcf_top.shift.sdc

# Abstracts of the hardened partitions
TCF_BLOCKS = $(TCF_ROOT)/build/flow/tcf_bank/results/asap7/tcf_bank/base \
             $(TCF_ROOT)/build/flow/tcf_warp/results/asap7/tcf_warp/base

TCF_MEMORIES = fakeregfile_128x64 fakeram_256x64 fakeram7_128x64

export ADDITIONAL_LEFS = $(foreach block,$(TCF_BLOCKS),$(wildcard $(block)/*.lef)) \
                         $(foreach memory,$(TCF_MEMORIES),$(TCF_PLATFORM)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach block,$(TCF_BLOCKS),$(wildcard $(block)/*.lib)) \
                         $(foreach memory,$(TCF_MEMORIES),$(TCF_PLATFORM)/lib/NLDM/$(memory).lib)

# ==============================================================================
# Floorplan
# ==============================================================================

# Die of about 320 x 170 um with the banks at the corners
export CORE_ASPECT_RATIO = 0.53
export TCF_FLOORPLAN     = top

# ==============================================================================
# Routing
# ==============================================================================

export MAX_ROUTING_LAYER = M7
