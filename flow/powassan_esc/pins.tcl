# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Keep the pins within reach of the spine column
set reach 80.0
set span "[expr {round($middle - $reach)}]-[expr {round($middle + $reach)}]"

# Place documents, ring input, clocks, resets and scan inputs south
set_io_pin_constraint -region bottom:$span \
  -pin_names {clk ring_clk rst_n ring_rst_n scan_en scan_in* south_* ring_in_*}

# Place results, ring output and scan outputs north
set_io_pin_constraint -region top:$span \
  -pin_names {north_* ring_out_* scan_out*}
