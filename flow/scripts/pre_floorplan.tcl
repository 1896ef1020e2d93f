# ==============================================================================
# pre_floorplan.tcl : scan flops and core shape before floorplan
# ==============================================================================

source $::env(TCF_ROOT)/flow/scripts/scan_swap.tcl

# ==============================================================================
# Top die from the partition outlines
# ==============================================================================

# Banks at the corners, the warp and the top's logic in the centre column.
# The logic strip under the warp is sized at the partitions' utilization and
# only grows the die where the bank stacks leave it too little height.
proc top_die { block } {
  set dbu     [$block getDbUnitsPerMicron]
  set channel $::env(TCF_CHANNEL)
  set margin  $::env(TCF_EDGE_MARGIN)
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if { [$master isBlock] } {
      set outline([$master getName]) [list $width $height]
    } else {
      set logic_area [expr {$logic_area + $width * $height}]
    }
  }
  lassign $outline(tcf_bank) bank_width bank_height
  lassign $outline(tcf_warp) warp_width warp_height

  set logic_height [expr {$logic_area / ($::env(CORE_UTILIZATION) / 100.0) / $warp_width}]
  set core_width   [expr {2 * $bank_width + 2 * $channel + $warp_width}]
  set core_height  [expr {max(2 * $bank_height + $channel, $warp_height + $channel + $logic_height)}]

  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      break
    }
  }
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set edge       [expr {ceil($margin / $row_height) * $row_height}]
  set die_width  [expr {ceil(($core_width + 2 * $edge) / (2 * $site_width)) * 2 * $site_width}]
  set die_height [expr {ceil(($core_height + 2 * $edge) / $row_height) * $row_height}]

  puts [format "pre_floorplan: bank %.1f x %.1f, warp %.1f x %.1f, logic %.0f um2 in %.1f um" \
          $bank_width $bank_height $warp_width $warp_height $logic_area $logic_height]
  puts [format "pre_floorplan: die %.2f x %.2f um, aspect %.2f" \
          $die_width $die_height [expr {$die_width / $die_height}]]
  return [list $die_width $die_height $edge]
}

# ==============================================================================
# Core shape
# ==============================================================================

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

if { $::env(TCF_FLOORPLAN) eq "top" } {
  lassign [top_die $block] die_width die_height edge
  set ::env(DIE_AREA)  "0 0 $die_width $die_height"
  set ::env(CORE_AREA) "$edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]"
  unset ::env(CORE_UTILIZATION)
  return
}

# Partitions take the outline frozen with the RTL, a core at 56% of the
# routed cell and macro area. Synthesis alone sizes the core when no outline
# is given.
if { [info exists ::env(TCF_CORE_UM)] } {
  lassign $::env(TCF_CORE_UM) width height
  set margin $::env(CORE_MARGIN)
  set ::env(DIE_AREA)  "0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]"
  set ::env(CORE_AREA) "$margin $margin [expr {$width + $margin}] [expr {$height + $margin}]"
  unset ::env(CORE_UTILIZATION)
} else {
  set core_area [expr {$design_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set height    [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
  set width     [expr {$core_area / $height}]
}

if { $::env(TCF_FLOORPLAN) eq "bank" && $height < 2 * $macro_height + 8.0 } {
  utl::error FLW 904 [format "Core height %.1f um leaves no room for two stacked memories" $height]
}
if { max($width, $height) / min($width, $height) > 1.5 } {
  utl::error FLW 903 [format "Core %.1f x %.1f um exceeds an aspect of 1.5" $width $height]
}
puts [format "pre_floorplan: core %.1f x %.1f um, %.1f%% of it cells and macros after synthesis" \
        $width $height [expr {100.0 * $design_area / ($width * $height)}]]
