# ==============================================================================
# scan_spare_bank.tcl : bank with a spare flop and a misclocked one
# ==============================================================================

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

foreach name {spare_90_0 spare_90_1 spare_90_2} {
  if { [$block findInst $name] != "NULL" } {
    error "scan_spare_bank: the bank already holds $name"
  }
}
if { [$block findNet spare_90_tie0] != "NULL" } {
  error "scan_spare_bank: the bank already holds spare_90_tie0"
}

# Scan flop type and clock net of the first scan flop
set model "NULL"
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set model $inst
    break
  }
}
if { $model == "NULL" } {
  error "scan_spare_bank: no scan flop in the bank"
}
set flop_master [$model getMaster]
set clock_net [[$model findITerm CLK] getNet]
regexp {_ASAP7_75t_\w+$} [$flop_master getName] flavour

# Island 90 and its tie-low cell
set tie_net [odb::dbNet_create $block spare_90_tie0]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1$flavour] spare_90_2]
[$tie findITerm L] connect $tie_net
$tie setDoNotTouch 1

# The database refuses new connections to a dont_touch cell, so the cell is
# marked after it is wired.
proc add_spare { block master name clock_net tie_net } {
  set flop [odb::dbInst_create $block $master $name]
  foreach pin {D SI SE} {
    [$flop findITerm $pin] connect $tie_net
  }
  [$flop findITerm CLK] connect $clock_net
  $flop setDoNotTouch 1
}

# Well-formed spare, and one on the bank's clock
add_spare $block $flop_master spare_90_1 $tie_net $tie_net
add_spare $block $flop_master spare_90_0 $clock_net $tie_net

puts "scan_spare_bank: spare_90_1 on [$tie_net getName], spare_90_0 clocked by [$clock_net getName]"
write_db $::env(BAD_OUTPUT)
