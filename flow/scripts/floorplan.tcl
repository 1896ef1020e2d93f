# ==============================================================================
# floorplan.tcl : macro, pin and blockage placement
# ==============================================================================

set plan_dir $::env(OBJECTS_DIR)/floorplan
file mkdir $plan_dir

# Design facts for the generator
write_db $plan_dir/initial.odb

exec $::env(OPENROAD_EXE) -python -exit $::env(TCF_ROOT)/flow/scripts/floorplan.py \
  --odb       $plan_dir/initial.odb \
  --style     $::env(TCF_FLOORPLAN) \
  --macros    $plan_dir/macros.tcl \
  --pins      $plan_dir/pins.tcl \
  --blockages $plan_dir/blockages.tcl \
  >@ stdout 2>@ stderr

source $plan_dir/macros.tcl
source $plan_dir/pins.tcl
file delete $plan_dir/initial.odb
