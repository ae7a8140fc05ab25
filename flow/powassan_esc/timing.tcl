# Top timing at one corner

# Read one corner's views of every flavour and the engine's view of the same
# corner
set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(ENGINE_VIEWS)/esc_engine_$corner.lib

# Read the layout and one mode's constraints, with propagated clocks once
# the tree is built
read_db $::env(TIMING_ODB)
set stage $::env(TIMING_STAGE)
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(TIMING_SDC)
source [file dirname [info script]]/parasitics.tcl

# Estimate the placed or globally routed wires, or extract the routed ones
if {$stage in {route eco}} {
  source [file dirname [info script]]/../extraction/session.tcl
  read_extracted $::env(TIMING_DIR)/extracted_$stage
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# Apply the timer settings that the make rules give
if {[info exists ::env(TIMER_SETTINGS)]} {
  eval $::env(TIMER_SETTINGS)
}

puts "Timing of $stage at $corner in $::env(TIMING_MODE) mode"

# Report setup, one path for each of the worst endpoints
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# Report hold
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1

# Report the clock tree and the electrical limits
if {$::clock_tree_built} {
  report_clock_skew -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
