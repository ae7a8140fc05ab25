# Engine floorplan and scan check

# Reads the placed engine as DEF (CHECK_DEF) and its layout settings
# (CHECK_CONFIG), and exits 1 on any miss.

set target_utilization 46.0
set utilization_tolerance 1.0
set halo 2.0
set top_layer_limit 5

set passed 0
set failed 0
proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Read the kit's views and the placed engine
set platform $::env(PLATFORM_DIR)
foreach file [list $::env(CHECK_DEF) $::env(CHECK_CONFIG)] {
    if {![file readable $file]} {
        puts "FAIL input: cannot read $file"
        exit 1
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking [$block getName] from $::env(CHECK_DEF)"

# Sort the instances into macros, flops and other cells
set macros {}
set flops {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            lappend flops $inst
        }
    }
}
check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check utilization: cells, taps and macros over the core
set area 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100.0 * $area / $core_area}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2, target %.1f%% within %.1f" $utilization $core_area $target_utilization $utilization_tolerance]

# Find the cells that stand on a row site. After global placement most do
# not, and only legalization puts them on the rows.
set row_origin [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_origin $row_y [list $row_x [[$row getSite] getWidth]]
}
set legal {}
foreach inst $cells {
    lassign [$inst getLocation] x y
    if {[dict exists $row_origin $y]} {
        lassign [dict get $row_origin $y] row_x site_width
        if {($x - $row_x) % $site_width == 0} {
            lappend legal $inst
        }
    }
}

# Check the keep-out around each macro: no row reaches into it, so that
# legalization cannot place a cell there, and no cell on a row stands in it
set margin [expr {round($halo * $units)}]
set row_intruders 0
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
            incr row_intruders
        }
    }
    foreach inst $legal {
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            incr intruders
        }
    }
}
check keep-out [expr {$row_intruders == 0 && $intruders == 0}] \
    "$row_intruders rows and $intruders of [llength $legal] cells on rows within $halo um of a macro, [expr {[llength $cells] - [llength $legal]}] cells not yet legalized"

# Check that every signal pin is on the west edge on M4
set off_edge {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend off_edge "[$bterm getName] (unplaced)"
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "M4" || [$shape xMin] != [$die xMin]} {
                lappend off_edge [$bterm getName]
            }
        }
    }
}
check pins [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the west edge or off M4 [lrange $off_edge 0 4]"

# Check the SRAM orientations: the leaf columns face each other with their
# pin edges, and the node SRAMs face the lanes to the west. The pins lie on
# the west edge of an upright SRAM, so MY and R180 face east, R0 and MX west.
set west_leaf {}
set east_leaf {}
set misturned 0
foreach macro $macros {
    set master [[$macro getMaster] getName]
    set orient [$macro getOrient]
    if {$master eq "fakeram7_64x256" && $orient in {MY R180}} {
        lappend west_leaf [[$macro getBBox] xMax]
    } elseif {$master eq "fakeram7_64x256" && $orient in {R0 MX}} {
        lappend east_leaf [[$macro getBBox] xMin]
    } elseif {$master ne "fakeram7_64x28" || $orient ni {R0 MX}} {
        incr misturned
    }
}
set facing [expr {[llength $west_leaf] == 2 && [llength $east_leaf] == 2}]
if {$facing} {
    set facing [expr {[tcl::mathfunc::max {*}$west_leaf] < [tcl::mathfunc::min {*}$east_leaf]}]
}
check orientation [expr {$facing && $misturned == 0 && [llength $macros] == 7}] \
    "[llength $west_leaf] leaf SRAMs facing east and [llength $east_leaf] facing west across a channel, $misturned SRAMs turned otherwise"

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

# Find the port that clocks a flop, through clock gates
proc clock_port {inst} {
    set source [source_of [[$inst findITerm CLK] getNet]]
    while {[lindex $source 0] eq "pin"} {
        set gate [[lindex $source 1] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            return ""
        }
        set source [source_of [[$gate findITerm CLK] getNet]]
    }
    return [lindex $source 1]
}

# Find the scan inputs and output ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

# Check that no plain flop is left
set plain 0
set clock_of [dict create]
foreach inst $flops {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        incr plain
    }
    dict set clock_of [$inst getName] [clock_port $inst]
}
check scan-flops [expr {$plain == 0 && [llength $flops] > 0}] "[llength $flops] flops, $plain without scan"

# Follow both chains from scan_in to scan_out
set on_chain [dict create]
foreach chain {0 1} clock {clk ring_clk} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set wrong_clock 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $next] == 1} {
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
        } elseif {[llength $next] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
            set end "scan_out\[$chain\]"
            break
        } else {
            set end "[llength $next] scan inputs and [llength $ports] ports after $length flops"
            break
        }
    }
    set first_stage 0
    if {$last ne ""} {
        set source [source_of [[$last findITerm D] getNet]]
        if {[lindex $source 0] eq "pin"} {
            set name [[[lindex $source 1] getInst] getName]
            if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $clock} {
                set first_stage 1
            }
        }
    }
    check "chain $chain" [expr {$end eq "scan_out\[$chain\]" && $length > 0 && $wrong_clock == 0 && !$first_stage}] \
        "$length flops on $clock to '$end', $wrong_clock on another clock, ends on a synchronizer: $first_stage"
}
set missing 0
foreach inst $flops {
    if {![dict exists $on_chain [$inst getName]]} {
        incr missing
    }
}
check "chain cover" [expr {$missing == 0}] "$missing flops on no chain"

# Check the routing layers in the settings and in the layout
set stream [open $::env(CHECK_CONFIG)]
set settings [read $stream]
close $stream
set layers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
    if {[regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*M(\\d+)\\s*\$" $settings -> level]} {
        lappend layers $level
    }
}
set highest 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
}
set settings_ok [expr {[llength $layers] >= 2 && [tcl::mathfunc::max {*}$layers] <= $top_layer_limit && [tcl::mathfunc::min {*}$layers] >= 1}]
check layers [expr {$settings_ok && $highest <= $top_layer_limit}] \
    "settings use M[join $layers { M}], the layout reaches M$highest, limit M$top_layer_limit"

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
