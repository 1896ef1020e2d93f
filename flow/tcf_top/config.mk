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
TCF_TOP_RTL ?= $(sort $(wildcard $(TCF_ROOT)/rtl/tcf_*.sv))

export VERILOG_FILES    = $(TCF_TOP_RTL)
export SYNTH_BLACKBOXES = tcf_bank tcf_warp

# Flat, so that the crossing registers named in the constraints keep one name
export SYNTH_HIERARCHICAL = 0

export SDC_FILE      = $(TCF_ROOT)/constraints/tcf_top.func.sdc
export TCF_SDC_FILES = $(TCF_ROOT)/constraints/tcf_top.func.sdc \
                       $(TCF_ROOT)/constraints/tcf_top.shift.sdc

# Abstracts of the placed partitions, absent in CI
TCF_VIEWS = $(foreach block,tcf_bank tcf_warp,$(TCF_ROOT)/build/$(block)/views)

# The clock tree reads each partition's register latency from its views
export TCF_VIEW_DIRS = $(TCF_VIEWS)

TCF_MEMORIES = fakeregfile_128x64 fakeram_256x64 fakeram7_128x64

# The partitions' own layouts go into the top's GDS
export ADDITIONAL_GDS = $(foreach block,tcf_bank tcf_warp,$(TCF_ROOT)/build/$(block)/final.gds)

export ADDITIONAL_LEFS = $(wildcard $(TCF_VIEWS:%=%/*.lef)) \
                         $(foreach memory,$(TCF_MEMORIES),$(TCF_PLATFORM)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(TCF_MEMORIES),$(TCF_PLATFORM)/lib/NLDM/$(memory).lib)

export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(TCF_VIEWS:%=%/*_slow.lib))
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(TCF_VIEWS:%=%/*_fast.lib))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(TCF_VIEWS:%=%/*_typical.lib))

# ==============================================================================
# Floorplan
# ==============================================================================

# Die from the partition outlines, channels at most 10 um
export TCF_FLOORPLAN   = top
export TCF_CHANNEL     = 9.8
export TCF_EDGE_MARGIN = 5.0
export PDN_TCL         = $(TCF_ROOT)/flow/tcf_top/pdn.tcl

# ==============================================================================
# Clock tree and timing repair
# ==============================================================================

# Clock gates split at the partitions ahead of the tree
export PRE_CTS_TCL = $(TCF_ROOT)/flow/tcf_top/pre_cts.tcl

# Hold repair after the tree stopped at the default cap of buffers (RSZ-0060,
# 3,633 inserted) with 168 ps of hold TNS left.
export TCF_REPAIR_ARGS = -max_buffer_percent 60

# With the repair after global routing skipped, the repair after the tree
# keeps margins for routing: setup slack and slew (run r16 ended at -85.2 ps
# and with 136 data pins over the slew limit). A high-fanout net south of
# the warp still read 263 ps on the global routes and 339 ps once routed,
# against the limit of 320 ps (run r25), so the slew repair aims at 60% of
# the limit.
export SETUP_SLACK_MARGIN = 40
export TCF_DESIGN_ARGS    = -slew_margin 40 -cap_margin 20

# The hold buffers crowd the channels beside the partitions' pins, and 42 of
# them found no site within the default search (DPL-0036). ORFS clears its
# own DETAIL_PLACEMENT_ARGS in this stage, so the hook reads a name of its own.
export TCF_DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# The stock repair after global routing legalizes within the default
# displacement, and its buffers over the partitions found no site there
# (DPL-0036). The top runs its own repair in post_global_route.tcl instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Clock structure built after the tree (post_cts.tcl)
export TCF_CLOCK_ROOT_BUFFER    = BUFx16f_ASAP7_75t_L
export TCF_CLOCK_REPEAT_UM      = 60
export TCF_CLOCK_LEAF_RADIUS_UM = 30
# Gated registers are delayed to the mean at least, because each gate's
# enable is timed at its clock pin, a subtree ahead of its registers, and
# the op-register gates bound setup in r18.
export TCF_GATE_BALANCE_PS      = 0
export TCF_LATE_REGISTER_PS     = 40
export TCF_LATE_PORT_REGISTER_PS = 20

# A late register's buffer takes no net driven from across a partition
export TCF_LATE_REACH_UM        = 100

# Leaves of the register tree delayed to the mean (clock.tcl). At 30 ps
# the retire_column leaf stayed 41 ps early and global routing read -19.2 ps
# setup (exploration x4); at 20 ps it read -8.7 ps (exploration x5).
export TCF_CLOCK_TCL            = $(TCF_ROOT)/flow/tcf_top/clock.tcl
export TCF_EARLY_LEAF_PS        = 20

# Scan links from late to early clock leaves (post_cts.tcl)
export TCF_SCAN_ORDER_BIN_PS    = 20

# Timing alone is repaired after global routing (post_global_route.tcl),
# then nets routed round the warp get buffers along their detour. Two of
# bank 0's result nets read 199 and 202 ps there and 342 ps once routed (run
# r25), so the threshold lies below them.
export POST_GLOBAL_ROUTE_TCL = $(TCF_ROOT)/flow/tcf_top/post_global_route.tcl
export TCF_GRT_SETUP_MARGIN  = 20
export TCF_DETOUR_SLEW_PS    = 150
export TCF_DETOUR_STEP_UM    = 80

# That repair legalizes its hold buffers within the legalizer's default
# reach, and one on a net across a partition found no site there (DPL-0036,
# run r21). Hold gets its margin after the tree instead, where the reach is
# wide, and the repair after routing mends only what is still negative.
export HOLD_SLACK_MARGIN   = 25
export TCF_GRT_HOLD_MARGIN = 0

# ==============================================================================
# Final report
# ==============================================================================

export PRE_FINAL_REPORT_TCL = $(TCF_ROOT)/flow/tcf_top/pre_final_report.tcl

# ==============================================================================
# Scan
# ==============================================================================

# Chain 7 passes no partition, so the ring node's flops have it alone
export TCF_SCAN_CHAINS = core_clk:0-6 ring_clk:7

# No chain ends on a synchronizer's first stage
export POST_GLOBAL_PLACE_TCL = $(TCF_ROOT)/flow/tcf_top/post_global_place.tcl

# ==============================================================================
# Routing
# ==============================================================================

export MAX_ROUTING_LAYER = M7
