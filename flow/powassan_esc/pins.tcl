# Top pins

# Place every signal pin where the pin table puts it. The table was taken
# from a released layout, so that a chip wired to that abstract fits every
# later build and grade. The flow's pin placer then finds no pin to place.
set table [file join [file dirname [info script]] pins.csv]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Read the table
set handle [open $table]
set rows {}
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "name,*" $line]} {
        continue
    }
    lappend rows [split $line ","]
}
close $handle

# Check that the table and the design name the same pins
set signals {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set signals [$bterm getName] 1
}
foreach row $rows {
    set name [lindex $row 0]
    if {![dict exists $signals $name]} {
        error "pin $name of the pin table is not a port of the design"
    }
    dict unset signals $name
}
if {[dict size $signals] > 0} {
    error "ports missing from the pin table: [lsort [dict keys $signals]]"
}

# Place each pin on its edge
foreach row $rows {
    lassign $row name edge layer x y pin_width pin_height
    switch $edge {
        south { set off [expr {$y - $pin_height / 2.0}] }
        north { set off [expr {$height - $y - $pin_height / 2.0}] }
        default { error "pin $name is on the $edge edge, which holds no top pins" }
    }
    if {abs($off) > 0.0005} {
        error "pin $name lies $off um inside the $edge edge of a $width x $height um die"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
}
puts "Pins: [llength $rows] placed from [file tail $table]"
