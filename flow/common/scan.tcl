# Scan swap and stitching

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# Find the flops by master
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFFHQN|SDFH)x\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "no flops found"
}

# Replace each flop by the SDFH of the same drive and flavour under the same
# name, with its scan enable on the scan_en port. SDFH stores the inverse of
# its data as DFFHQN does, so the function is unchanged while scan_en is low.
# The masters differ in their pins, so the instance is made anew. The hook
# runs twice: the flops are still unplaced on the first call, which swaps
# them, and placed on the second, after the first global placement, which
# stitches the chains.
if {![[lindex $flops 0] isPlaced]} {
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst $flops {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        foreach {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "Scan: swapped $swapped of [llength $flops] flops"
    return
}

# Follow a net back through buffers and inverters to the input port or the
# cell pin that drives it
proc scan_source {net} {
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

# Find the port that clocks a flop, through clock gates
proc scan_clock_port {inst} {
    set source [scan_source [[$inst findITerm CLK] getNet]]
    while {[lindex $source 0] eq "pin"} {
        set gate [[lindex $source 1] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            return ""
        }
        set source [scan_source [[$gate findITerm CLK] getNet]]
    }
    return [lindex $source 1]
}

# Split the flops by clock
set clocks [dict values $scan_chains]
set clock_of [dict create]
set members [dict create]
foreach clock $clocks {
    dict set members $clock {}
}
foreach inst $flops {
    set port [scan_clock_port $inst]
    if {$port ni $clocks} {
        error "flop [$inst getName] is clocked from '$port', not [join $clocks { or }]"
    }
    dict set clock_of [$inst getName] $port
    dict lappend members $port $inst
}

# Mark the first stages of synchronizers: flops whose data comes straight
# from a flop of the other clock or from one of the level's reset ports
set first_stage [dict create]
foreach inst $flops {
    set source [scan_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port"} {
        if {[lindex $source 1] in $scan_reset_ports} {
            dict set first_stage [$inst getName] 1
        }
        continue
    }
    if {[lindex $source 0] ne "pin"} {
        continue
    }
    set name [[[lindex $source 1] getInst] getName]
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]} {
        dict set first_stage [$inst getName] 1
    }
}
puts "Scan: [dict size $first_stage] synchronizer first stages"

# Order the flops of a chain in bands from the start edge, snaking east and
# west, and end it on a flop that is no synchronizer's first stage
proc scan_order {chain_flops first_stage start height units} {
    set band [expr {5.4 * $units}]
    set bands [dict create]
    foreach inst $chain_flops {
        lassign [$inst getLocation] x y
        if {$start eq "north"} {
            set y [expr {$height - $y}]
        }
        dict lappend bands [expr {int($y / $band)}] [list $x $inst]
    }
    set order {}
    set reverse 0
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {$reverse} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend order [lindex $item 1]
        }
        set reverse [expr {!$reverse}]
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stage [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "every flop of the chain is a synchronizer's first stage"
    }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

# Give a flop's output a net, if it has none
proc scan_output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $pin connect $net
    }
    return $net
}

# Stitch the chains, joining each end as the level's own scan.tcl says
set height [[$block getDieArea] yMax]
foreach {chain clock} $scan_chains {
    set order [scan_order [dict get $members $clock] $first_stage $scan_start $height $units]
    set previous [scan_chain_input $block $chain]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block $inst]
    }
    set joined [scan_chain_output $block $chain $previous]
    puts "Scan: chain $chain on $clock has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]$joined"
}
