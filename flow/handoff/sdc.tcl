# Stand-alone constraints for the hand-off

source [file join [file dirname [info script]] load.tcl]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# Read the flow's constraints and measure the clocks' mean arrival
read_sdc $::env(HANDOFF_FLOW_SDC)
set mean {}
foreach clock {clk ring_clk} {
    dict set mean $clock [format %.1f [mean_clock_arrival $clock]]
    puts "Mean arrival of $clock at $corner: [dict get $mean $clock] ps"
}

# Count the port paths that pass an SRAM, whose views are typical only
set srams [get_cells -quiet -hierarchical * -filter {ref_name =~ fakeram7_64x*}]
if {[llength $srams]} {
    set sram_pins [get_pins -of_objects $srams]
    set through 0
    foreach side {max min} {
        incr through [llength [find_timing_paths -path_delay $side -from [all_inputs] -through $sram_pins -group_path_count 1]]
        incr through [llength [find_timing_paths -path_delay $side -through $sram_pins -to [all_outputs] -group_path_count 1]]
    }
    puts "Port paths through the [llength $srams] SRAMs: $through"
}

# Keep the port slacks under the flow's constraints for the check
set resolved $::env(HANDOFF_RESOLVED)
set channel [open $resolved.slacks w]
puts $channel [port_slacks]
close $channel

# Write the resolved constraints, whose port delays still count from a
# register's clock pin
write_sdc -digits 4 $resolved
set others [read_written_sdc $resolved delays]

# Group the port delays, each turned into a delay from the clock port's edge
set groups {}
set references {}
dict for {key item} $delays {
    lassign $key port direction clock side
    lassign $item budget reference
    if {$reference eq ""} {
        error "port $port has a $direction delay that counts from no register"
    }
    if {![dict exists $references $reference]} {
        dict set references $reference [pin_arrival $reference $clock]
        puts "Reference of $clock at $corner: $reference, early [join [dict get $references $reference] { ps, late }] ps"
    }
    lassign [dict get $references $reference] early late
    set value [port_delay $direction $side $budget $early $late]
    set from [expr {($direction eq "input") == ($side eq "max") ? "late" : "early"}]
    set arrival [expr {$from eq "late" ? $late : $early}]
    dict lappend groups [list $direction $clock $side [format %.4f $budget] [format %.4f $value] $from $arrival] $port
}

# Keep the crossing bounds exact at the outputs. A bound that ignores clock
# latency leaves out the reference register's arrival that the output delay
# now holds, so each output of the capturing clock gets the bound less the
# early arrival.
set compensations {}
foreach item [crossing_bounds $others] {
    lassign $item from to bound
    set ports {}
    set early {}
    dict for {key delay} $delays {
        lassign $key port direction clock side
        if {$direction eq "output" && $clock eq $to && $side eq "max"} {
            lappend ports $port
            set early [lindex [dict get $references [lindex $delay 1]] 0]
        }
    }
    if {[llength $ports]} {
        lappend compensations [list $from $to [format %.4f [expr {$bound - $early}]] $bound $early \
            [join [lsort -dictionary $ports] " "]]
    }
}

# Write the file
set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# $level constraints, $mode mode, $corner corner"
puts $channel ""
puts $channel "# Written from the final layout. The port budgets count from the clock"
puts $channel "# arrival at one register near the mean of the block's registers"
puts $channel "# (clk [dict get $mean clk] ps, ring_clk [dict get $mean ring_clk] ps in this corner). Each"
puts $channel "# port delay below counts from the clock's edge at its clock port instead:"
puts $channel "# the budget plus (inputs) or less (outputs) that register's late arrival"
puts $channel "# for input setup and output hold, and its early arrival otherwise."
foreach line $others {
    puts $channel $line
}
foreach key [lsort [dict keys $groups]] {
    lassign $key direction clock side budget value from arrival
    set ports [join [lsort -dictionary [dict get $groups $key]] " "]
    puts $channel ""
    puts $channel [format "# %s %s, %s: budget %.1f ps, %s arrival %.1f ps" $clock ${direction}s $side $budget $from $arrival]
    puts $channel "set_${direction}_delay $value -clock \[get_clocks {$clock}\] -$side -add_delay \[get_ports {$ports}\]"
}
foreach item $compensations {
    lassign $item from to value bound early ports
    puts $channel ""
    puts $channel [format "# %s to %s outputs: bound %.1f ps less the early arrival %.1f ps" $from $to $bound $early]
    puts $channel "set_max_delay $value -ignore_clock_latency -from \[get_clocks {$from}\] -to \[get_ports {$ports}\]"
}
close $channel
puts "Constraints: $::env(HANDOFF_SDC), [dict size $delays] port delays in [dict size $groups] groups"
