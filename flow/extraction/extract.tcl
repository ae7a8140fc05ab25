# Parasitic extraction

# Every step that times or writes parasitics reads the SPEF of this script,
# which extracts as the sign-off does: the platform's one set of rules for
# every corner, model 0, and the kit's via resistances. The router's own
# extraction, from the same rules, gave 8% more capacitance in all than the
# sign-off on the same routed top, and from 14% less to 15% more on single
# clock trunk nets (runs/extraction.rst).
set platform $::env(PLATFORM_DIR)

# Read the layout
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Set the kit's via resistances. The platform gives them in the library's
# units (kilohm), so a library is read first; without one the database gets
# them a thousand times too small.
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*] 0]
source $platform/setRC.tcl
set tech [ord::get_db_tech]
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    set ohms [[$tech findLayer $via] getResistance]
    if {$ohms < 1.0 || $ohms > 100.0} {
        error "extract: $via resistance $ohms ohm is not the kit's"
    }
}
puts [format "Extraction: via resistance V1 %.1f, V4 %.1f, V6 %.1f, V8 %.1f ohm" \
    [[$tech findLayer V1] getResistance] [[$tech findLayer V4] getResistance] \
    [[$tech findLayer V6] getResistance] [[$tech findLayer V8] getResistance]]

# Extract and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: $::env(EXTRACT_SPEF)"
