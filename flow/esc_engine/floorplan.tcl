# Engine floorplan

# Drawn as the east copy: the spine edge is to the west, x grows away from
# the spine. The west copy is this master mirrored (MY).

set block [ord::get_db_block]

# Set the outline before the floorplan is made. It gives 46% utilization on
# the placed engine with its scan flops, taps and SRAMs. The height of 56
# rows sets the top's outline to about 1.3 times as tall as it is wide, so
# the width is the value to change when the cell count moves. Width and
# height are whole multiples of 0.432 um and 2.16 um, so that sites, rows
# and the M4 and M5 tracks repeat alike in both orientations.
if {[llength [$block getRows]] == 0} {
    set width [format %.3f [expr {463 * 0.432}]]
    set height [format %.3f [expr {56 * 2.16}]]
    set ::env(DIE_AREA) "0 0 $width $height"
    set ::env(CORE_AREA) "0 0 $width $height"
    puts "Engine outline $width x $height um"
    return
}

set die [$block getDieArea]
set units [$block getDefUnits]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]

# Find the SRAMs by master
set leaf_srams {}
set node_srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        lappend leaf_srams [$inst getName]
    } elseif {$master eq "fakeram7_64x28"} {
        lappend node_srams [$inst getName]
    }
}
set leaf_srams [lsort -dictionary $leaf_srams]
set node_srams [lsort -dictionary $node_srams]
if {[llength $leaf_srams] != 4 || [llength $node_srams] != 3} {
    error "expected 4 leaf and 3 node SRAMs, found [llength $leaf_srams] and [llength $node_srams]"
}

# Put each SRAM corner on the grid of the outline. The SRAM pins lie on M4
# tracks (0.048 um apart) only when the corner does, and the router cannot
# reach a pin between tracks. An SRAM flipped north to south needs its corner
# half a track (0.024 um) above the grid instead.
set grid_x 0.432
set grid_y 2.16
set flip_offset 0.024

# Place the leaf SRAMs on the far side in two columns, west column mirrored,
# so that both pin edges face the channel between them. Each column holds one
# SRAM at the south edge and one at the north edge, and the corridor between
# them carries the wires from the channel to the lanes. The south SRAMs are
# also flipped north to south, so that the read pins of all four, which lie
# at one end of the pin edge, flank the corridor where the leaf row register
# and the leaf selects sit. The channel also carries the 256-bit write data
# to all four SRAMs, and global routing overflowed across it at 30.24 um.
set leaf_width 33.25
set leaf_height 46.8
set channel 36.72
set east_x [expr {floor(($width - $leaf_width) / $grid_x) * $grid_x}]
set west_x [expr {$east_x - $channel - $leaf_width}]
set west_x [expr {floor($west_x / $grid_x) * $grid_x}]
set south_y $flip_offset
set north_y [expr {floor(($height - $leaf_height) / $grid_y) * $grid_y}]
set leaf_places [list \
    [list $west_x $south_y R180] \
    [list $west_x $north_y MY] \
    [list $east_x $south_y MX] \
    [list $east_x $north_y R0]]
foreach name $leaf_srams place $leaf_places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "Leaf SRAM $name at $x $y $orientation"
}

# Stack the node SRAMs west of the leaf columns at mid-height, pins to the
# west facing the lanes, leaving room east of them for the tree pointer
set node_width 14.63
set node_height 6.0
set node_pitch [expr {3 * $grid_y}]
set node_x [expr {floor(($west_x - 10.8 - $node_width) / $grid_x) * $grid_x}]
set node_y [expr {round(($height - 2 * $node_pitch - $node_height) / 2 / $grid_y) * $grid_y}]
foreach name $node_srams {
    place_macro -macro_name $name -location [list $node_x $node_y] -orientation R0 -exact
    puts "Node SRAM $name at $node_x $node_y R0"
    set node_y [expr {$node_y + $node_pitch}]
}

# Lock the SRAMs, so that the macro placer leaves them
foreach name [concat $leaf_srams $node_srams] {
    [$block findInst $name] setPlacementStatus LOCKED
}

# Block the thin gaps between the stacked node SRAMs
set halo 2.0
set stack_bottom [expr {$node_y - 3 * $node_pitch}]
set stack_top [expr {$node_y - $node_pitch + $node_height}]
create_blockage -region [list [expr {$node_x - $halo}] [expr {$stack_bottom - $halo}] \
    [expr {$node_x + $node_width + $halo}] [expr {$stack_top + $halo}]]
