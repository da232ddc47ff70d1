# Timing model of mcs_top at one corner

set_thread_count 4
source $::env(FLOW_DIR)/views.tcl

# Read only this corner
# With several corners loaded, each model would get the slow corner's clock-to-output delays.
set corner $::env(CORNER)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(HANDOFF_DIR)/$::env(TOP)_$corner.spef

# Read the functional constraints without port drivers
# A driving cell on the clock port would count into every arc of the model, and the parent's own clock driver
# would then count twice.
read_sdc $::env(VIEWS_SDC)

# Write the model
set model $::env(HANDOFF_DIR)/$::env(TOP)_$corner.lib
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $model
puts "Timing model: $model at $corner"
