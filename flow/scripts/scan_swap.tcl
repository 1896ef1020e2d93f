# ==============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ==============================================================================

# scan_replace does not handle this library, so each DFFHQNxN becomes the
# SDFHxN of the same threshold and its SE pin joins the scan enable port.
set block      [ord::get_db_block]
set db         [ord::get_db]
set scan_net   [[$block findBTerm scan_en] getNet]
set swapped    0
set unswapped  {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive flavour] } {
    if { [regexp {^DFF} $master_name] } {
      lappend unswapped "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set name  [$inst getName]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

if { [llength $unswapped] > 0 } {
  utl::error FLW 901 "Flops without a scan twin: [join $unswapped {, }]"
}
puts "scan_swap: $swapped flops replaced by SDFH"

# The swap destroys the flops that the constraints hold, so the constraints
# are read again onto the scan flops, which keep the same names.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
