# Engine views for the top

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# Read one corner only
# With both corners in one session, the fast view gets the slow corner's
# clock to output and hides hold misses at the top.
set process [dict get {slow SS fast FF} $corner]
foreach flavour {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Load the placed engine
read_db $::env(ENGINE_ODB)

# Read the engine's constraints without their driving cells
# write_timing_model counts a port's driving cell into every arc (25 ps),
# so the copy that the views are timed with leaves set_driving_cell out.
set source [open $::env(ENGINE_SDC)]
set lines [split [read $source] "\n"]
close $source
set copy [open $views/esc_engine_views.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
read_sdc $views/esc_engine_views.sdc

# Estimate the placed wires
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing view, and the abstract once
write_timing_model -library_name esc_engine_$corner $views/esc_engine_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/esc_engine.lef
}
