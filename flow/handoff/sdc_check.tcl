# Hand-off constraints read back

source [file join [file dirname [info script]] load.tcl]
set file $::env(HANDOFF_SDC)
set failures 0

# Report a mismatch
proc mismatch {text} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "FAIL sdc: $text"
    }
}

# Refuse a file that leans on the sign-off installation
set channel [open $file]
set text [read $channel]
close $channel
foreach word {source at_mean_arrival reference_pin /opt/} {
    if {[string first $word $text] >= 0} {
        mismatch "$file holds '$word'"
    }
}

# Read the hand-off constraints alone and measure the clocks' mean arrival
read_sdc $file
source $::env(HANDOFF_ARRIVAL_HELPER)
set arrival {}
foreach clock {clk ring_clk} {
    dict set arrival $clock [format %.1f [mean_clock_arrival $clock]]
    puts "Mean arrival of $clock at $corner: [dict get $arrival $clock] ps"
}

# Write them back and compare them with the flow's own, resolved
set readback [file join $::env(HANDOFF_READBACK_DIR) [file tail [file rootname $file]].readback.sdc]
write_sdc -digits 4 $readback
set others [read_written_sdc $readback delays]
set flow_others [read_written_sdc $::env(HANDOFF_RESOLVED) flow_delays]

# Compare every port delay
set compared 0
dict for {key item} $flow_delays {
    lassign $key port direction clock side
    set budget [lindex $item 0]
    if {![dict exists $delays $key]} {
        mismatch "no $side $direction delay on $port for $clock"
        continue
    }
    lassign [dict get $delays $key] value referenced
    set shift [dict get $arrival $clock]
    set expected [expr {$direction eq "input" ? $budget + $shift : $budget - $shift}]
    if {$referenced || abs($value - $expected) > 0.01} {
        mismatch "$side $direction delay on $port is $value ps, not $budget ps from the arrival of $shift ps"
    }
    incr compared
}
dict for {key item} $delays {
    if {![dict exists $flow_delays $key]} {
        mismatch "extra delay [join $key]"
    }
}

# Compare the other constraints as sets of lines
set missing [lmap line $flow_others { expr {$line in $others ? [continue] : $line} }]
set extra [lmap line $others { expr {$line in $flow_others ? [continue] : $line} }]
foreach line $missing {
    mismatch "missing: $line"
}
foreach line $extra {
    mismatch "extra: $line"
}

if {$failures} {
    puts "FAIL sdc: $file, $failures mismatches"
    exit 1
}
puts "PASS sdc: $file, $compared port delays and [llength $others] other constraints as the flow's at $corner"
