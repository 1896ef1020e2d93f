# ==============================================================================
# spare_report_bad.tcl : bank with one island gone and one spare input open
# ==============================================================================

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# Island 0 removed
set removed 0
foreach inst [$block getInsts] {
  if { [string match spare_0_* [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if { $removed == 0 } {
  error "spare_report_bad: the database holds no island 0"
}

# Input A of the first inverter of island 1 left floating
set inverter ""
foreach inst [$block getInsts] {
  if { [string match spare_1_* [$inst getName]] && [[$inst getMaster] getName] == "INVx2_ASAP7_75t_R" } {
    set inverter $inst
    break
  }
}
if { $inverter == "" } {
  error "spare_report_bad: island 1 holds no inverter"
}
$inverter setDoNotTouch 0
[$inverter findITerm A] disconnect
$inverter setDoNotTouch 1
puts "spare_report_bad: [$inverter getName]/A floating"

write_db $::env(BAD_OUTPUT)
