# Stand-alone constraints for the hand-off

source [file join [file dirname [info script]] load.tcl]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# Read the flow's constraints and measure where the budgets count from
read_sdc $::env(HANDOFF_FLOW_SDC)
set arrival {}
foreach clock {clk ring_clk} {
    dict set arrival $clock [format %.1f [mean_clock_arrival $clock]]
    puts "Mean arrival of $clock at $corner: [dict get $arrival $clock] ps"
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

# Write the resolved constraints, whose port delays still name a register
set resolved $::env(HANDOFF_RESOLVED)
write_sdc -digits 4 $resolved
set others [read_written_sdc $resolved delays]

# Group the port delays, each turned into a delay from the clock port's edge
set groups {}
dict for {key item} $delays {
    lassign $key port direction clock side
    lassign $item budget referenced
    if {!$referenced} {
        error "port $port has a $direction delay that counts from no register"
    }
    set shift [dict get $arrival $clock]
    set value [expr {$direction eq "input" ? $budget + $shift : $budget - $shift}]
    dict lappend groups [list $direction $clock $side [format %.4f $budget] [format %.4f $value]] $port
}

# Write the file
set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# $level constraints, $mode mode, $corner corner"
puts $channel ""
puts $channel "# Written from the final layout. Each port delay counts from the clock's"
puts $channel "# edge at its clock port: the port budget plus (inputs) or less (outputs)"
puts $channel "# the mean arrival of that clock at the registers in this corner,"
puts $channel "# clk [dict get $arrival clk] ps and ring_clk [dict get $arrival ring_clk] ps."
foreach line $others {
    puts $channel $line
}
foreach key [lsort [dict keys $groups]] {
    lassign $key direction clock side budget value
    set ports [join [lsort -dictionary [dict get $groups $key]] " "]
    puts $channel ""
    puts $channel [format "# %s %s, %s: budget %.1f ps, arrival %.1f ps" $clock ${direction}s $side $budget [dict get $arrival $clock]]
    puts $channel "set_${direction}_delay $value -clock \[get_clocks {$clock}\] -$side -add_delay \[get_ports {$ports}\]"
}
close $channel
puts "Constraints: $::env(HANDOFF_SDC), [dict size $delays] port delays in [dict size $groups] groups"
