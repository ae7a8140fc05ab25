# Top pin regions

# Give the first global placement the regions in which the pin table's pins
# lie. That placement runs before any pin is placed, takes its pins from
# these regions and orders the scan chains. With the pins fixed in the
# floorplan instead, or with no regions, it moved, and so did the whole
# layout (run record top_pins). No pin is placed by the pin placer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set reach 80.0
set span "[expr {round($middle - $reach)}]-[expr {round($middle + $reach)}]"

# Split the scan chains by edge. The chains of pairs 0 and 1 enter and leave
# on the south edge and those of pairs 2 and 3 on the north edge, each near
# its engines. The spine's chains run south to north.
set south_scan {scan_in[16] scan_in[17]}
set north_scan {scan_out[16] scan_out[17]}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 8} {
    lappend south_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend north_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

# Set the south and north regions
set_io_pin_constraint -region bottom:$span \
  -pin_names [concat {clk ring_clk rst_n ring_rst_n scan_en south_* ring_in_*} $south_scan]
set_io_pin_constraint -region top:$span \
  -pin_names [concat {north_* ring_out_*} $north_scan]
