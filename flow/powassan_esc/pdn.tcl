# Top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the spine's rails and straps, with the M9 straps as the block's
# supply pins for the chip's grid above
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps take the layer's table width of 0.216 um, which holds three
# columns of cuts in the stacks up to M8 (see below).
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.5

# Run the M6 straps midway between the mesh's M8 straps. At a pitch of
# 4.32 um they drifted under the M8 straps of the other net and took the
# place of the M5 to M8 via stacks there, which left 29 of 30 M8 straps
# over the spine column without a stack and the spine 4.4% of drop on VSS
# (run top-r2, make ir_split).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing [expr {5.0 - 0.288}] -pitch 10.0 -offset 2.356

# Draw the mesh
# M8 and M9 carry power alone, so their straps take the layers' widest
# width, 2.0 um, every 10 um on each net. With the M6 straps clear of them
# the spine's worst drop at the feed points below reads 1.6% on VDD and
# 2.2% on VSS in the north band, against the top's 2.5% (run top-r6, make
# ir_split), where straps of 1.6 um read 2.0% and 2.8% on top-r5's cells.
set mesh_width 2.0
set mesh_pitch 10.0
set mesh_offset 5.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset

# Join the layers
# Vias above M6 take wider cut pitches than pdngen's own arrays, which
# break the V6 spacing and the M8 to M9 cut rules. A stack from M5 to M8
# across the whole 2.0 um of an M8 strap drew M6 1.93 um tall, where M6
# may be 0.64 um at most, and its V7 array took a row more than the V6
# array below, which left the end cuts without M7 enclosure. The stacks
# are held to six rows (M6 0.444 um tall), and V6 and V7 then have the
# same rows at every crossing. At seven or more, crossings 0.511 um tall
# fit one more row of V7 than of V6. Single cuts split apart broke the
# router's M6 area, M7 end-of-line and M8 minimum-cut rules. Six rows in
# one column, under straps of 0.12 um, raised the spine's VSS drop from
# 2.31% to 2.54% on one placement (make ir_split), hence the wider straps.
set stack_rows 6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Stack vias from the mesh down to the engines' M5 straps
define_pdn_grid -macro -cells esc_engine -name engine -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid engine -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# Write the feed points, one a rail every 50 um on the M9 straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set feed_pitch 50.0
set x_limit [expr {$die_width - $mesh_width}]
set y_limit [expr {$die_height - $mesh_width}]
set feeds [dict create VDD {} VSS {}]
for {set x $mesh_offset} {$x < $x_limit} {set x [expr {$x + $feed_pitch}]} {
  for {set y [expr {$feed_pitch / 2}]} {$y < $y_limit} {set y [expr {$y + $feed_pitch}]} {
    dict lappend feeds VDD [format {["M9", %.3f, %.3f]} $x $y]
    set x_ground [expr {$x + $feed_pitch / 2}]
    set y_ground [expr {$y + $feed_pitch / 2}]
    if {$x_ground < $x_limit && $y_ground < $y_limit} {
      dict lappend feeds VSS [format {["M9", %.3f, %.3f]} $x_ground $y_ground]
    }
  }
}
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "# Top feed points\n\n\[power\]"
dict for {net points} $feeds {
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts "Feed points: [llength [dict get $feeds VDD]] VDD, [llength [dict get $feeds VSS]] VSS"
