# Extraction in a timing session

# Write the layout as DEF, extract it with the shared script, and read the
# SPEF into each of the given corners, or into the only one
proc read_extracted {name {corners {}}} {
    write_def $name.def
    set ::env(EXTRACT_DEF) $name.def
    set ::env(EXTRACT_SPEF) $name.spef
    exec {*}$::env(EXTRACT_COMMAND) > $name.log 2>@1
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $name.spef
        }
    } else {
        read_spef $name.spef
    }
    puts "Extraction: $name.spef read"
}
