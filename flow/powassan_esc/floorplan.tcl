# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the engine
set engine [[ord::get_db] findMaster esc_engine]
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]

# Keep pair origins on whole rows and M4 tracks (8 rows of 0.27 um,
# 45 tracks of 0.048 um), so that the engines' M4 pins land on the top's
# tracks in both orientations.
set row_grid 2.16
set site_grid 0.432
set site_width 0.054
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Size the spine, bands and channels
set spine_width 40.0
set south_band 20.0
set north_band 40.0
set channel 10.0
set pair_pitch [expr {round(($engine_height + $channel) / $row_grid) * $row_grid}]
set south_top [snap_up $south_band $row_grid]
set east_x [snap_up [expr {$engine_width + $spine_width}] $site_grid]
set die_width [snap_up [expr {$east_x + $engine_width}] $site_width]
set north_bottom [expr {$south_top + 3 * $pair_pitch + $engine_height}]
set die_height [snap_up [expr {$north_bottom + $north_band}] $row_grid]
puts "Top outline [format %.3f $die_width] x [format %.3f $die_height] um,\
  pair pitch $pair_pitch um, channel [format %.3f [expr {$pair_pitch - $engine_height}]] um"

# Replace the stage's first outline
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the engines, west copies mirrored
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "esc_engine"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_p([0-3])([we])$} $name -> pair side]} {
    utl::error FLW 1 "Engine $name has no pair and side in its name."
  }
  set y [expr {$south_top + $pair * $pair_pitch}]
  if {$side eq "w"} {
    place_macro -macro_name $name -location "0 $y" -orientation MY
  } else {
    place_macro -macro_name $name -location "$east_x $y" -orientation R0
  }
}

# Fence each spine unit in its band or at its pair's mid-height
proc fence_unit {name pattern box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Region $name: $members cells in [lmap value $box {format %.2f $value}]"
  if {$members == 0} {
    utl::error FLW 2 "Region $name matches no cell."
  }
}

# Keep the fences off the engines' halos
set halo $::env(MACRO_ROWS_HALO_Y)
set spine_left [expr {$engine_width + $::env(MACRO_ROWS_HALO_X)}]
set spine_right [expr {$east_x - $::env(MACRO_ROWS_HALO_X)}]

# Hold the input stage within reach of the south pins
set middle [expr {$die_width / 2.0}]
set reach 80.0
fence_unit south_band {^u_south[./]} \
  [list [expr {$middle - $reach}] 0 [expr {$middle + $reach}] [expr {$south_top - $halo}]]

# Fit the lists to their cells at 65% fill, centred on the spine
# The lists broadcast each new score to all 64 entries in one cycle, so a
# compact fence beats one along the whole band. It is at least three spine
# widths wide, for netlists whose logic cells carry no unit name.
set list_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_(topk|north)[./]} [$inst getName]]} {
    set master [$inst getMaster]
    set list_area [expr {$list_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set band_height [expr {$die_height - $north_bottom - $halo}]
set list_width [expr {max(3 * $spine_width, $list_area / (0.65 * $band_height))}]
set list_width [expr {min($list_width, $die_width)}]
fence_unit north_band {^u_(topk|north)[./]} \
  [list [expr {$middle - $list_width / 2}] [expr {$north_bottom + $halo}] \
    [expr {$middle + $list_width / 2}] $die_height]

# Give each station the middle half of its pair's height
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_middle [expr {$south_top + $pair * $pair_pitch + $engine_height / 2.0}]
  set quarter [expr {$engine_height / 4.0}]
  fence_unit station$pair "^u_station$pair\[./\]" \
    [list $spine_left [expr {$pair_middle - $quarter}] $spine_right [expr {$pair_middle + $quarter}]]
}
