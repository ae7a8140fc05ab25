# Top slack on an engine timing view

# Read one corner's cells and the engine's view under test
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $family _] kind date
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}VT_${process}_nldm_${date}.lib*]
    }
}
read_liberty $::env(HANDOFF_ENGINE_LIB)

# Read the top's netlist, wires and one mode's constraints
read_verilog $::env(HANDOFF_NETLIST)
link_design powassan_esc
read_spef $::env(HANDOFF_SPEF)

# Apply the timer settings that the make rules give
if {[info exists ::env(TIMER_SETTINGS)]} {
    eval $::env(TIMER_SETTINGS)
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_FLOW_SDC)

# Print the worst slacks of the whole top and of the paths through the
# engines' data pins, which the rule compares between views
set boundary [get_pins -of_objects [get_cells * -filter "ref_name == esc_engine"] -filter "name != clk && name != ring_clk"]
puts "Engine data pins: [llength $boundary]"
foreach side {max min} check {setup hold} {
    set slack [worst_slack -$side]
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set edge [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    foreach value [list $slack $edge] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            puts "FAIL: no $check slack"
            exit 1
        }
    }
    puts [format "Slack %s %s %s: %.2f ps, through the engines' pins %.2f ps" $check $corner $::env(HANDOFF_MODE) $slack $edge]
}
