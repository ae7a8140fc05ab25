# Engine port budgets in flat timing

source [file join [file dirname [info script]] written_sdc.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set engines $::env(FLAT_ENGINES)
set process [dict get {slow SS fast FF typical TT} $corner]

# Stop the run with a reason
proc fail {reason} {
    puts "FAIL budgets: $reason"
    exit 1
}

# Port groups of the engine, as its constraints arrange them
set groups {
    dispatch      {disp_valid disp_lane* disp_beat* disp_data* disp_id* disp_tag disp_score*}
    exit_result   {exit_result_*}
    reset_scan_in {rst_n scan_en {scan_in\[0\]}}
    credit        {credit_valid credit_lane* idle}
    exit_message  {exit_valid exit_buf exit_score* exit_id* exit_tag}
    scan_out      {{scan_out\[0\]}}
    hand_off      {hand_*}
    ring_in       {ring_in_* {scan_in\[1\]}}
    ring_out      {ring_out_* {scan_out\[1\]}}
}

# Read the cells, the engine's routed netlist and the top's
foreach flavour {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $family _] kind date
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}VT_${process}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier powassan_esc

# Read the parasitics of both levels
read_spef $::env(FLAT_TOP_SPEF)
foreach engine $engines {
    read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# Apply the timer settings that the make rules give
if {[info exists ::env(TIMER_SETTINGS)]} {
    eval $::env(TIMER_SETTINGS)
}
with_output_to_variable text {report_parasitic_annotation}
puts [string trim $text]

# Read one mode's constraints with the clock tree propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Take each port's budget from the engine's own constraints, as the flow
# resolves them
read_written_sdc $::env(BUDGET_ENGINE_SDC) budgets
set by_port {}
dict for {key item} $budgets {
    lassign $key port direction clock side
    dict lappend by_port $port [list $direction $clock $side [lindex $item 0]]
}

# Sort every engine data pin into exactly one group
set sorted {}
foreach engine $engines {
    foreach pin [get_pins $engine/*] {
        set name [get_name $pin]
        if {$name in {clk ring_clk}} {
            continue
        }
        set found {}
        dict for {group patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend found $group
                    break
                }
            }
        }
        if {[llength $found] != 1} {
            fail "engine pin $name falls in [llength $found] groups"
        }
        dict lappend sorted [lindex $found 0] $pin
    }
}

# Report each group's budgets and its worst slack through the engines' pins
set rows [open $::env(BUDGET_ROWS) w]
set negative 0
puts [format "%-14s %-9s %-5s %8s %8s %8s %8s  %s" group direction clock "max" "min" setup hold "worst setup endpoint"]
dict for {group pins} $sorted {
    set names [lsort -unique [lmap pin $pins { get_name $pin }]]
    set direction [get_property [lindex $pins 0] direction]
    set sides {}
    foreach side {max min} {
        set values {}
        set clocks {}
        foreach name $names {
            if {![dict exists $by_port $name]} {
                fail "engine port $name has no budget"
            }
            foreach item [dict get $by_port $name] {
                lassign $item port_direction port_clock port_side value
                if {$port_direction eq $direction && $port_side eq $side} {
                    lappend values [format %.1f $value]
                    lappend clocks $port_clock
                }
            }
        }
        if {![llength $values]} {
            fail "no $side budget for the group $group"
        }
        dict set sides $side [join [lsort -unique -real $values] /]
        set clock [join [lsort -unique $clocks] /]
    }

    # Take the worst path through the group's pins
    set slacks {}
    set worst_end -
    foreach check {max min} {
        set ends [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            dict set slacks $check -
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        dict set slacks $check [format %.1f $slack]
        if {$check eq "max"} {
            set worst_end [get_full_name [get_property $end endpoint]]
        }
        if {$slack < 0 && !($check eq "max" && $corner eq "fast")} {
            incr negative
        }
    }
    puts [format "%-14s %-9s %-5s %8s %8s %8s %8s  %s" $group $direction $clock [dict get $sides max] [dict get $sides min] \
        [dict get $slacks max] [dict get $slacks min] $worst_end]
    puts $rows [join [list $corner $mode $group $direction $clock [dict get $sides max] [dict get $sides min] \
        [dict get $slacks max] [dict get $slacks min]] \t]
}
close $rows
if {$negative} {
    fail "$negative group checks with negative slack at $corner in $mode mode"
}
puts "PASS budgets: every group meets its setup and hold at $corner in $mode mode"
