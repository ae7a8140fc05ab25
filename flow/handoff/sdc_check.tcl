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

# Read the hand-off constraints alone
read_sdc $file

# Write them back and compare them with the flow's own, resolved
set readback [file join $::env(HANDOFF_READBACK_DIR) [file tail [file rootname $file]].readback.sdc]
write_sdc -digits 4 $readback
set others [read_written_sdc $readback delays]
set flow_others [read_written_sdc $::env(HANDOFF_RESOLVED) flow_delays]

# Compare every port delay with the flow's budget, counted from the
# reference register's arrival as measured under these constraints
set compared 0
set arrivals {}
dict for {key item} $flow_delays {
    lassign $key port direction clock side
    lassign $item budget reference
    if {![dict exists $delays $key]} {
        mismatch "no $side $direction delay on $port for $clock"
        continue
    }
    if {![dict exists $arrivals $reference]} {
        dict set arrivals $reference [pin_arrival $reference $clock]
    }
    lassign [dict get $delays $key] value referenced
    set expected [port_delay $direction $side $budget {*}[dict get $arrivals $reference]]
    if {$referenced ne "" || abs($value - $expected) > 0.01} {
        mismatch "$side $direction delay on $port is $value ps, not $expected ps ($budget ps from $reference)"
    }
    incr compared
}
dict for {key item} $delays {
    if {![dict exists $flow_delays $key]} {
        mismatch "extra delay [join $key]"
    }
}

# Check the crossing bounds at the outputs, each the flow's bound less the
# early arrival of the capturing clock's reference register
set outputs {}
dict for {key item} $flow_delays {
    lassign $key port direction clock side
    if {$direction eq "output" && $side eq "max"} {
        dict set outputs $port [list $clock [lindex $item 1]]
    }
}
set bounds {}
foreach item [crossing_bounds $flow_others] {
    lassign $item from to bound
    dict set bounds "$from $to" $bound
}
set covered {}
set pattern {^set_max_delay -ignore_clock_latency -from \[get_clocks \{([^\}]+)\}\] -to (\[.*get_ports .*\]) (\S+)$}
set kept {}
foreach line $others {
    if {![regexp $pattern $line -> from targets value]} {
        lappend kept $line
        continue
    }
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $targets] {
        if {![dict exists $outputs $port]} {
            mismatch "a crossing bound ends at $port, which is no output"
            continue
        }
        lassign [dict get $outputs $port] to reference
        if {![dict exists $bounds "$from $to"]} {
            mismatch "a crossing bound from $from ends at $port, where the flow bounds nothing"
            continue
        }
        if {![dict exists $arrivals $reference]} {
            dict set arrivals $reference [pin_arrival $reference $to]
        }
        set expected [expr {[dict get $bounds "$from $to"] - [lindex [dict get $arrivals $reference] 0]}]
        if {abs($value - $expected) > 0.01} {
            mismatch "crossing bound from $from to $port is $value ps, not $expected ps"
        }
        lappend covered "$from $port"
    }
}
dict for {port item} $outputs {
    lassign $item to reference
    dict for {pair bound} $bounds {
        lassign $pair from bound_to
        if {$bound_to eq $to && "$from $port" ni $covered} {
            mismatch "no crossing bound from $from to $port"
        }
    }
}
set others $kept

# Compare the other constraints as sets of lines
set missing [lmap line $flow_others { expr {$line in $others ? [continue] : $line} }]
set extra [lmap line $others { expr {$line in $flow_others ? [continue] : $line} }]
foreach line $missing {
    mismatch "missing: $line"
}
foreach line $extra {
    mismatch "extra: $line"
}

# Compare the port slacks: with the external clock ideal, the stand-alone
# constraints lose the common clock path's pessimism removal, so they may be
# tighter than the flow's but never looser
set channel [open $::env(HANDOFF_RESOLVED).slacks]
set flow_slacks [read $channel]
close $channel
dict for {name slack} [port_slacks] {
    set flow [dict get $flow_slacks $name]
    puts "Port slack $name: $slack ps, flow $flow ps"
    if {$slack eq "none" || $flow eq "none"} {
        if {$slack ne $flow} {
            mismatch "port paths $name: $slack against the flow's $flow"
        }
    } elseif {$slack > $flow + 0.01} {
        mismatch "port slack $name is $slack ps, looser than the flow's $flow ps"
    }
}

if {$failures} {
    puts "FAIL sdc: $file, $failures mismatches"
    exit 1
}
puts "PASS sdc: $file, $compared port delays, [llength $covered] crossing bounds and [llength $others] other constraints as the flow's at $corner"
