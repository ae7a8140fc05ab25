# Placed top timing at SS

# Read the SS views of every flavour and the engine's slow view
set platform $::env(PLATFORM_DIR)
foreach flavour {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(ENGINE_VIEWS)/esc_engine_slow.lib

# Read the placed top and its functional constraints
read_db $::env(TIMING_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TIMING_SDC)
source [file dirname [info script]]/parasitics.tcl
estimate_parasitics -placement

# Report the worst setup paths, one for each endpoint
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
