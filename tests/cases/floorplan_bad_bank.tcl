# ==============================================================================
# floorplan_bad_bank.tcl : placed bank with floorplan faults
# ==============================================================================

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# Macro turned a quarter
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# Operation pin on the far edge
place_pin -pin_name op_valid -layer M4 -location {0.05 40.0} -pin_size {0.096 0.024} -force_to_die_boundary

# Broken scan chain
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_OUTPUT)
