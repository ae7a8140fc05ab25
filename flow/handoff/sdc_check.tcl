# Hand-off constraints read back

source [file join [file dirname [info script]] load.tcl]
set file $::env(HANDOFF_SDC)
set tolerance 0.01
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
foreach word {source at_mean_arrival mean_clock_arrival /opt/} {
    if {[string first $word $text] >= 0} {
        mismatch "$file holds '$word'"
    }
}

# Read the hand-off constraints alone
read_sdc $file

# Refuse negative slack in any path under them
set slacks [worst_slacks]
dict for {name slack} $slacks {
    if {$slack ne "none" && $slack < 0} {
        mismatch "negative slack, $name $slack ps"
    }
}

# Write them back and compare them with the flow's own, resolved
set readback [file join $::env(HANDOFF_READBACK_DIR) [file tail [file rootname $file]].readback.sdc]
write_sdc -digits 4 $readback
set others [read_written_sdc $readback delays]
set flow_others [read_written_sdc $::env(HANDOFF_RESOLVED) flow_delays]

# Compare every port delay with the flow's budget and reference register
set compared 0
dict for {key item} $flow_delays {
    lassign $key port direction clock side
    lassign $item budget reference
    if {![dict exists $delays $key]} {
        mismatch "no $side $direction delay on $port for $clock"
        continue
    }
    lassign [dict get $delays $key] value referenced
    if {abs($value - $budget) > $tolerance} {
        mismatch "$side $direction delay on $port is $value ps, not $budget ps"
    }
    if {$referenced ne $reference} {
        set from [expr {$referenced eq "" ? "the clock port" : $referenced}]
        mismatch "$side $direction delay on $port counts from $from, not from $reference"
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

# Compare the worst slacks with the flow's on the same layout
set channel [open $::env(HANDOFF_RESOLVED).slacks]
set flow_slacks [read $channel]
close $channel
dict for {name slack} $slacks {
    set flow [dict get $flow_slacks $name]
    puts "Slack $name: $slack ps, flow $flow ps"
    if {$slack eq "none" || $flow eq "none"} {
        if {$slack ne $flow} {
            mismatch "paths $name: $slack against the flow's $flow"
        }
    } elseif {abs($slack - $flow) > $tolerance} {
        mismatch "slack $name is $slack ps, not the flow's $flow ps"
    }
}

if {$failures} {
    puts "FAIL sdc: $file, $failures mismatches"
    exit 1
}
puts "PASS sdc: $file, $compared port delays and [llength $others] other constraints as the flow's, no negative slack at $corner"
