# ==============================================================================
# loop_density_bad.tcl : bank with cells crowded beside the loop
# ==============================================================================

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# Forty buffers stacked in the strip between the memories and the pins,
# where the loop logic of the final bank lies (its densest bin, 66 x 51 um)
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set unit [$block getDbUnitsPerMicron]
set x [expr {int(68.0 * $unit)}]
set y [expr {int(53.0 * $unit)}]
for {set k 0} {$k < 40} {incr k} {
  set buffer [odb::dbInst_create $block $master "crowd_$k"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

write_db $::env(BAD_OUTPUT)
