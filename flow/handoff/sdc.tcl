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

# Keep the worst slacks under the flow's constraints for the check
set resolved $::env(HANDOFF_RESOLVED)
set channel [open $resolved.slacks w]
puts $channel [worst_slacks]
close $channel

# Write the resolved constraints, whose port delays count from a register's
# clock pin
write_sdc -digits 4 $resolved
set others [read_written_sdc $resolved delays]

# Group the port delays by clock, side, budget and reference register
set groups {}
set references {}
dict for {key item} $delays {
    lassign $key port direction clock side
    lassign $item budget reference
    if {$reference eq ""} {
        error "port $port has a $direction delay that counts from no register"
    }
    if {![dict exists $references $clock $reference]} {
        set arrival [pin_arrival $reference $clock]
        dict set references $clock $reference $arrival
        puts "Reference of $clock at $corner: $reference, early [join $arrival { ps, late }] ps"
    }
    dict lappend groups [list $clock $direction $side [format %.4f $budget] $reference] $port
}

# Write the file
set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# $level constraints, $mode mode, $corner corner"
puts $channel ""
puts $channel "# Every port delay counts from the clock pin of a register inside the"
puts $channel "# block, the one nearest the mean arrival of its clock, so that the timer"
puts $channel "# credits the clock path that the register shares with the block's own."
puts $channel "# Read this file with the block's netlist linked."
dict for {clock pins} $references {
    dict for {pin arrival} $pins {
        puts $channel [format "#   %s: %s, arrival %.1f to %.1f ps (mean %.1f ps)" \
            $clock $pin {*}$arrival [dict get $mean $clock]]
    }
}
foreach line $others {
    puts $channel $line
}
foreach key [lsort [dict keys $groups]] {
    lassign $key clock direction side budget reference
    set ports [join [lsort -dictionary [dict get $groups $key]] " "]
    puts $channel ""
    puts $channel "# $clock ${direction}s, $side"
    puts $channel "set_${direction}_delay $budget -clock \[get_clocks {$clock}\] -$side -add_delay -reference_pin \[get_pins {$reference}\] \[get_ports {$ports}\]"
}
close $channel
puts "Constraints: $::env(HANDOFF_SDC), [dict size $delays] port delays in [dict size $groups] groups"
