# Engine pins

# Every signal pin lies on the spine (west) edge on M4, south to north in the
# order of the station's register banks, so that the mirrored west copy keeps
# the same order and no wire from the spine crosses another.
set pin_order {
    disp_valid disp_lane disp_beat disp_id disp_tag disp_score disp_data
    credit_valid credit_lane idle
    exit_valid exit_buf exit_tag exit_id exit_score
    exit_result_valid exit_result_buf exit_result_keep exit_result_engine exit_result_lane
    hand_valid hand_engine hand_lane hand_beat hand_tag hand_id hand_score hand_data
    ring_in_rst_n ring_in_valid ring_in_data
    ring_out_rst_n ring_out_valid ring_out_data
    scan_en scan_in scan_out
    rst_n clk ring_clk
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set height [expr {double([$die yMax] - [$die yMin]) / $units}]

# Expand each port into its bits, lowest bit to the south
set pins {}
foreach port $pin_order {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend bits [list -1 $name]
        } elseif {[regexp "^$port\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {[llength $bits] == 0} {
        error "port $port of the pin order is not in the design"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend pins [lindex $bit 1]
    }
}

# Check that the order names every signal port
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $pins} {
        error "port [$bterm getName] is missing from the pin order"
    }
}

# Spread the pins evenly on whole M4 tracks, centred on the edge
set track 0.048
set margin 2.0
set count [llength $pins]
set pitch [expr {floor(($height - 2 * $margin) / ($count - 1) / $track) * $track}]
set y [expr {round(($height - ($count - 1) * $pitch) / 2 / $track) * $track + 0.012}]
puts "Placing $count pins at a pitch of $pitch um from y = $y"

# Place the pins
foreach name $pins {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
