# Engine clock tree

# Sourced before and after the tree is built. The tree builder would give the
# SRAMs a macro tree of their own, clocked well before the flops, which costs
# hold buffers on every SRAM input. Their clock pins therefore leave the clock
# net before the tree, and after it each gets a buffer of its own beside the
# nearest leaf buffer of the register tree, driven from the same net. Hung on
# the leaf itself, two SRAM clock pins took a leaf's slew to 108 ps at TT
# (run engine-r3 before this change).

set block [ord::get_db_block]

# Estimate clock wires as M5 (19 ohm/um). The platform's average of
# 51 ohm/um overstates the delay of the tree.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net before the tree
if {![info exists ::sram_clock_pins]} {
    set ::sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {[string match fakeram7_* [[$inst getMaster] getName]]} {
            set pin [$inst findITerm clk]
            lappend ::sram_clock_pins [list $pin [$pin getNet]]
            $pin disconnect
        }
    }
    puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"
    return
}

# Find the tree's root net above a net, through its buffers
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Find the leaf nets of the tree: nets driven by a clock buffer that reach
# flop clock pins
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set flop_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flop_sinks
        }
    }
    if {$driver ne "" && $flop_sinks > 0 && [string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves [list $net [$driver getLocation] [clock_root $net] $driver]
    }
}

# Give each SRAM clock pin a buffer of its own, a copy of the nearest leaf
# buffer among the leaves of the net it came from, driven by that buffer's
# input net and placed at the SRAM's clock pin
set count 0
foreach item $::sram_clock_pins {
    lassign $item pin root
    lassign [[$pin getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net place leaf_root driver
        if {$leaf_root ne $root} {
            continue
        }
        lassign $place leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of [$root getName] for [[$pin getInst] getName]"
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$count"]
    set net [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    global_connect
    puts "Clock: [[$pin getInst] getName] on [$buffer getName], beside [$best getName]"
    incr count
}

# Read the constraints again, so that port delays follow the tree
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement

# Repair timing and legalize
repair_timing_helper
detailed_placement
