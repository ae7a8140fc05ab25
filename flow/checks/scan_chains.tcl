# Scan chain tracing

# Follow a net back through buffers and inverters to the input port or the
# cell pin that drives it
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Find the port that clocks a flop, through clock gates if gated is set
proc clock_port {inst gated} {
    set source [source_of [[$inst findITerm CLK] getNet]]
    while {$gated && [lindex $source 0] eq "pin"} {
        set gate [[lindex $source 1] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            return ""
        }
        set source [source_of [[$gate findITerm CLK] getNet]]
    }
    if {[lindex $source 0] ne "port"} {
        return ""
    }
    return [lindex $source 1]
}

# Find the scan inputs, output ports and other gates that a net reaches
# through the cells that buffers matches
proc scan_loads {net buffers} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp $buffers [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next $buffers]
            }
        } else {
            lappend found [list gate $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

# Check that no plain flop is left, and map each flop to its clock port
proc check_scan_flops {flops gated} {
    set plain 0
    set clock_of [dict create]
    foreach inst $flops {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            incr plain
        }
        dict set clock_of [$inst getName] [clock_port $inst $gated]
    }
    check scan-flops [expr {$plain == 0 && [llength $flops] > 0}] "[llength $flops] flops, $plain without scan"
    return $clock_of
}

# Tell whether a flop takes its data straight from a flop of another clock
# or from one of the reset ports
proc first_stage {inst clock clock_of reset_ports} {
    set source [source_of [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port"} {
        return [expr {[lindex $source 1] in $reset_ports}]
    }
    if {[lindex $source 0] ne "pin"} {
        return 0
    }
    set name [[[lindex $source 1] getInst] getName]
    return [expr {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $clock}]
}

# Follow each chain from scan_in while every net reaches one scan input.
# The rules give the buffers to pass, the reset ports that make a flop a
# first stage, and the proc that names what the last net reaches, which
# must begin with the chain's own scan_out for the chain to pass.
proc check_scan_chains {block flops clock_of chains rules} {
    set buffers [dict get $rules buffers]
    set on_chain [dict create]
    foreach {chain clock} $chains {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set wrong_clock 0
        set last ""
        set end ""
        while {$net ne "NULL"} {
            set loads [scan_loads $net $buffers]
            set next [lsearch -all -inline -index 0 $loads flop]
            if {[llength $next] != 1} {
                set end [[dict get $rules end] $block $chain $loads $length]
                break
            }
            set last [lindex $next 0 1]
            if {[dict exists $on_chain [$last getName]]} {
                set end "a loop at [$last getName]"
                break
            }
            dict set on_chain [$last getName] $chain
            incr length
            if {[dict get $clock_of [$last getName]] ne $clock} {
                incr wrong_clock
            }
            set net [[$last findITerm QN] getNet]
        }
        set synchronizer 0
        if {$last ne ""} {
            set synchronizer [first_stage $last $clock $clock_of [dict get $rules reset_ports]]
        }
        check "chain $chain" [expr {[string match "scan_out?$chain?*" $end] && $length > 0 && $wrong_clock == 0 && !$synchronizer}] \
            "$length flops on $clock to '$end', $wrong_clock on another clock, ends on a synchronizer: $synchronizer"
    }

    # Count the flops on no chain
    set missing 0
    foreach inst $flops {
        if {![dict exists $on_chain [$inst getName]]} {
            incr missing
        }
    }
    check "chain cover" [expr {$missing == 0}] "$missing flops on no chain"
}
