# ==============================================================================
# pre_floorplan.tcl : scan flops and core shape before floorplan
# ==============================================================================

source $::env(TCF_ROOT)/flow/scripts/scan_swap.tcl

# ==============================================================================
# Core shape
# ==============================================================================

# The core holds cell and macro area at the utilization target. Where two
# macros must stack in the bank, the aspect ratio gives way to that height.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set design_area  0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  }
}

set core_area [expr {$design_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set height    [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]

if { $::env(TCF_FLOORPLAN) eq "bank" } {
  set stack_height [expr {2 * $macro_height + 8.0}]
  if { $height < $stack_height } {
    set ::env(CORE_ASPECT_RATIO) [format %.4f [expr {$stack_height * $stack_height / $core_area}]]
    set height $stack_height
  }
}

set width [expr {$core_area / $height}]
if { max($width, $height) / min($width, $height) > 1.5 } {
  utl::error FLW 903 [format "Core %.1f x %.1f um exceeds an aspect of 1.5" $width $height]
}
puts [format "pre_floorplan: core %.1f x %.1f um for %.1f um2 of cells and macros" $width $height $design_area]
