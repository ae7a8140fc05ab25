# Top views for the chip

# Read one corner only, as the engine's views do: with several corners in
# one session every view gets the slow clock to output.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $family _] kind date
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}VT_${process}_nldm_${date}.lib*]
    }
}
read_liberty $::env(VIEW_ENGINE_DIR)/esc_engine_$corner.lib

# Read the final top with its scan-shift constraints. That mode leaves every
# port timed, so the model keeps the scan ports' arcs, which the functional
# mode drops by case analysis and false paths.
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(VIEW_SDC)

# Read the routed wires of the shared extraction
set views $::env(VIEW_DIR)
file copy -force $::env(VIEW_SPEF) $views/powassan_esc_$corner.spef
read_spef $views/powassan_esc_$corner.spef

# Write the timing model
write_timing_model -library_name powassan_esc_$corner $views/powassan_esc_$corner.lib
puts "Views: $views/powassan_esc_$corner.lib"

# Write the abstract with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/powassan_esc.lef
    puts "Views: $views/powassan_esc.lef"
}
