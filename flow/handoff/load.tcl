# Hand-off session set-up

# Read one corner's cells of every flavour, then the SRAMs or the engine's
# view of that corner. The cells come first, because the first library read
# sets the time unit and the SRAMs' views are in ns.
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $family _] kind date
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}VT_${process}_nldm_${date}.lib*]
    }
}
if {$::env(HANDOFF_LEVEL) eq "esc_engine"} {
    read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
} else {
    read_liberty $::env(HANDOFF_ENGINE_LIB)
}

# Read the final layout and its routed wires
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Apply the timer settings that the make rules give
if {[info exists ::env(TIMER_SETTINGS)]} {
    eval $::env(TIMER_SETTINGS)
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)

source [file join [file dirname [info script]] written_sdc.tcl]
