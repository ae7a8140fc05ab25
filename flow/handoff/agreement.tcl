# Sign-off agreement session

# Read one corner's cells of every flavour and the SRAMs, then at the top
# the engine's view of that corner. The cells come first, because the first
# library read sets the time unit and the SRAMs' views are in ns.
set platform $::env(PLATFORM_DIR)
set level $::env(AGREE_LEVEL)
set corner $::env(AGREE_CORNER)
set mode $::env(AGREE_MODE)
set role [dict get {SS slow TT typical FF fast} $corner]
foreach flavour {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $family _] kind date
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}VT_${corner}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {$::env(AGREE_ENGINE_LIB) ne ""} {
    read_liberty $::env(AGREE_ENGINE_LIB)
}

# Link the final netlist and read its wires ahead of the constraints, which
# measure the clock tree for the port budgets
read_verilog $::env(AGREE_NETLIST)
link_design $level
read_spef $::env(AGREE_SPEF)

# Apply the timer's settings that the make rule gives for this comparison
if {[info exists ::env(AGREE_TIMER_SETTINGS)]} {
    eval $::env(AGREE_TIMER_SETTINGS)
}

# Set the mode's variables as Tcl and environment variables
set ::clock_tree_built 1
set settings [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role]
foreach pair $::env(AGREE_VARS) {
    lappend settings {*}[split $pair =]
}
foreach {name value} $settings {
    set ::$name $value
    set ::env($name) $value
}

# Read the mode's constraints from the project's root
set here [pwd]
cd $::env(AGREE_ROOT)
foreach file $::env(AGREE_SDC) {
    read_sdc $file
}
cd $here

# Propagate every clock and time on chip variation with the recovery,
# removal and gating checks
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the wires again, because a load that the constraints set after
# measuring the tree is timed wrongly until then
read_spef $::env(AGREE_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm

# Write the worst slacks and the reports of the worst paths
set out $::env(AGREE_OUT)
file mkdir $out
set facts [open $out/facts.tsv w]
puts $facts [join [list level $level $mode $corner] \t]
foreach side {max min} check {setup hold} {
    set slack [worst_slack -$side]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || ![llength $paths]} {
        puts "Error: no $check slack in $mode at $corner"
        exit 1
    }
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts $facts [join [list worst $side [format %.6f $slack] $end] \t]

    # Write the worst output port and the worst of every other endpoint, which
    # the comparison judges apart: the two timers count an output delay from
    # its reference pin differently. No more than one path per output port
    # can come ahead of the worst other endpoint in any path group.
    set outputs [dict create]
    foreach port [all_outputs] {
        dict set outputs [get_full_name $port] 1
    }
    set count [expr {[dict size $outputs] + 1}]
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $outputs $name]} {
            puts $facts [join [list part $side inside [format %.6f [get_property $path slack]] $name] \t]
            break
        }
    }
    set paths [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        set name [get_full_name [get_property [lindex $paths 0] endpoint]]
        puts $facts [join [list part $side output [format %.6f [get_property [lindex $paths 0] slack]] $name] \t]
    }
    puts [format "Worst %s slack in %s at %s: %.4f ns" $check $mode $corner $slack]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > $out/$check.rpt
}

# Write the mean clock arrival at the registers, which the port budgets
# count from, and the constraints as read, which name the reference pins
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $facts [join [list mean $name [format %.6f [mean_clock_arrival $name]]] \t]
}
write_sdc -no_timestamp -digits 6 $out/effective.sdc

# Write the early and late rising arrival at each engine's clock pins
set engines [get_cells * -filter "ref_name == esc_engine"]
foreach engine [lsort [lmap cell $engines {get_full_name $cell}]] {
    foreach pin {clk ring_clk} {
        set name $engine/$pin
        foreach side {max min} {
            set arrival [get_property [get_pins $name] arrival_${side}_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                puts "Error: no $side arrival at $name"
                exit 1
            }
            puts $facts [join [list arrival $name $side [format %.6f $arrival]] \t]
        }
    }
}
puts "Engine clock pins: [expr {2 * [llength $engines]}]"
puts $facts end
close $facts
