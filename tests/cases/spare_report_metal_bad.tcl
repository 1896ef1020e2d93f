# ==============================================================================
# spare_report_metal_bad.tcl : metal top with two used spares broken
# ==============================================================================

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

proc output_term { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

# Used spares, in name order
set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_\d+_\d+$} $name] || [string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set output [output_term $inst]
  if { $output != "NULL" && [$output getNet] != "NULL" } {
    lappend used $inst
  }
}
set used [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used]
if { [llength $used] < 2 } {
  error "spare_report_metal_bad: [llength $used] used spares, two needed"
}

# Loads of the first used spare that drives no port taken off its net
set unloaded "NULL"
foreach inst $used {
  set net [[output_term $inst] getNet]
  if { [llength [$net getBTerms]] == 0 && [llength [loads_of $net]] > 0 } {
    set unloaded $inst
    break
  }
}
if { $unloaded == "NULL" } {
  error "spare_report_metal_bad: no used spare drives loads alone"
}
set unloaded_net [[output_term $unloaded] getNet]
foreach iterm [loads_of $unloaded_net] {
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $load setDoNotTouch $kept
}

# First input of another used spare left floating
set opened "NULL"
foreach inst $used {
  if { $inst == $unloaded } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set opened $iterm
      break
    }
  }
  if { $opened != "NULL" } {
    break
  }
}
if { $opened == "NULL" } {
  error "spare_report_metal_bad: no second used spare with a connected input"
}
set opened_inst [$opened getInst]
$opened_inst setDoNotTouch 0
$opened disconnect
$opened_inst setDoNotTouch 1

set unloaded_pin "[$unloaded getName]/[[[output_term $unloaded] getMTerm] getName]"
set opened_pin "[$opened_inst getName]/[[$opened getMTerm] getName]"
puts "spare_report_metal_bad: $unloaded_pin drives [$unloaded_net getName] without loads, $opened_pin floating"
set record [open $::env(BAD_RECORD) w]
puts $record "$unloaded_pin [$unloaded_net getName]"
puts $record $opened_pin
close $record

write_db $::env(BAD_OUTPUT)
