# ==============================================================================
# post_macro_place.tcl : placement blockages of the floorplan
# ==============================================================================

# The macro placer counts a partial blockage as lost area, and with the
# bank's loop and pin-side caps it found no room for the cells (MPL-0065).
# The memories are placed by floorplan.tcl already, so the caps go in after it.
source $::env(OBJECTS_DIR)/floorplan/blockages.tcl
