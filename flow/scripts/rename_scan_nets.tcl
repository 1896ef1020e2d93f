# ==============================================================================
# rename_scan_nets.tcl : partition scan nets off the port names
# ==============================================================================

# Databases stitched before scan_stitch.tcl renamed these nets keep a net
# named like its scan_out port, driven inside the top, which the written
# netlist merges with the port. Only names change, so the layout stays.
read_db $::env(TCF_IN_ODB)
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  set name [$term getName]
  if { ![string match "scan_out*" $name] } {
    continue
  }
  set net [$block findNet $name]
  if { $net != "NULL" && [$term getNet] != $net } {
    regexp {\[(\d+)\]} $name -> bit
    $net rename "scan_out_${bit}_partition"
    puts "rename_scan_nets: $name to scan_out_${bit}_partition"
  }
}
write_db $::env(TCF_OUT_ODB)
