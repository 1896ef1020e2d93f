# ==============================================================================
# post_global_place.tcl : scan chains, reserved sites and rails
# ==============================================================================

source $::env(TCF_ROOT)/flow/scripts/scan_stitch.tcl

# The legalizer treats a partial blockage as a full one, so the strips and
# channels go soft once global placement has spread the cells. Their sites
# then take the legalized cells and, later, the hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# Buffers from timing-driven placement and the scan outputs need their rails
global_connect
