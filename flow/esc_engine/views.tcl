# Engine views for the top

# Read one corner only. With several corners in one session, every view
# gets the slow clock to output, which hides hold misses at the top.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $family _] kind date
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}VT_${process}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Read the routed engine and its constraints as after the tree. The ports get
# no driving cell, because the model would count it into every arc.
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
set ::env(PORT_DRIVERS) 0
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# Extract the routed wires
set views $::env(VIEW_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/esc_engine_$corner.spef
read_spef $views/esc_engine_$corner.spef

# Write the timing model
write_timing_model -library_name esc_engine_$corner $views/esc_engine_$corner.lib
puts "Views: $views/esc_engine_$corner.lib"

# Write the abstract with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/esc_engine.lef
    puts "Views: $views/esc_engine.lef"
}
