# Engine floorplan and scan check

# Reads the placed engine as DEF (CHECK_DEF) and its layout settings
# (CHECK_CONFIG), and exits 1 on any miss.

# The utilization window: 46 +/- 1% for the 1.0 GHz grade, whose target
# fixed the outline, and as the build's rules give it for another grade
# (CHECK_UTILIZATION_TARGET, CHECK_UTILIZATION_TOLERANCE)
set target_utilization 46.0
set utilization_tolerance 1.0
if {[info exists ::env(CHECK_UTILIZATION_TARGET)] && $::env(CHECK_UTILIZATION_TARGET) ne ""} {
    set target_utilization $::env(CHECK_UTILIZATION_TARGET)
}
if {[info exists ::env(CHECK_UTILIZATION_TOLERANCE)] && $::env(CHECK_UTILIZATION_TOLERANCE) ne ""} {
    set utilization_tolerance $::env(CHECK_UTILIZATION_TOLERANCE)
}
set halo 2.0
set top_layer_limit 5

# Count and print each judged item
source [file join [file dirname [info script]] tally.tcl]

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

# Name what a chain reaches where no single scan input follows: its own
# scan_out port, or else how many scan inputs and ports
proc chain_end {block chain loads length} {
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
        return "scan_out\[$chain\]"
    }
    return "[llength $next] scan inputs and [llength $ports] ports after $length flops"
}

# Check the scan flops and follow both chains from scan_in to scan_out
source [file join [file dirname [info script]] scan_chains.tcl]
set clock_of [check_scan_flops $flops 1]
check_scan_chains $block $flops $clock_of {0 clk 1 ring_clk} {
    buffers {^(BUF|INV|HB)}
    reset_ports {}
    end chain_end
}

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

finish
