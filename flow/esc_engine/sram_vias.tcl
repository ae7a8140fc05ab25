# SRAM supply vias

# The grid's vias from the SRAMs' M4 supply pins to the M5 straps fill the
# whole 96 nm pin with M4, and M4 may not be an even multiple of its 24 nm
# width (deck rule M4.W.3). pdngen has no option for a smaller enclosure, so
# each such via is swapped for one with a single row of cuts in 72 nm of
# M4, which stays inside the pin. Where a strap reaches past a pin's end,
# pdngen uses an array of the small VIA45 instead of the wide power cut,
# and that array's M4 is cut down the same way.
set block [ord::get_db_block]
set pin_height 96
set via_height 72

# Find the vias with M4 as tall as the pins
set pin_vias {}
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M4" && [$box getDY] == $pin_height} {
      lappend pin_vias $via
    }
  }
}
if {[llength $pin_vias] == 0} {
  error "sram_vias: no M4 to M5 via of $pin_height nm in the grid"
}

foreach pin_via $pin_vias {
  set name [$pin_via getName]_m4_$via_height
  set sram_via [odb::dbVia_create $block $name]
  set rule [$pin_via getViaGenerateRule]
  if {$rule ne "NULL"} {
    # Take one row of the wide power cut
    set params [$pin_via getViaParams]
    $params setNumCutRows 1
    $params setYBottomEnclosure [expr {($via_height - [$params getYCutSize]) / 2}]
    $params setYTopEnclosure 0
    $sram_via setViaGenerateRule $rule
    $sram_via setViaParams $params
  } else {
    # Copy the array with its M4 cut down, if its cuts keep their enclosure
    foreach box [$pin_via getBoxes] {
      set layer [$box getTechLayer]
      set y_low [$box yMin]
      set y_high [$box yMax]
      if {[$layer getName] eq "M4"} {
        set y_low [expr {-$via_height / 2}]
        set y_high [expr {$via_height / 2}]
      } elseif {[$layer getType] eq "CUT" && ($y_low < -$via_height / 2 + 11 || $y_high > $via_height / 2 - 11)} {
        error "sram_vias: a cut of $name leaves M4 less than 11 nm of enclosure"
      }
      odb::dbBox_create $sram_via $layer [$box xMin] $y_low [$box xMax] $y_high
    }
  }

  # Collect the old via's places, then replace them
  set places {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] eq $pin_via} {
          lappend places [list $swire $box [$box getViaXY] [$box getWireShapeType]]
        }
      }
    }
  }
  foreach place $places {
    lassign $place swire box xy type
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $sram_via {*}$xy $type
  }
  puts "sram_vias: [llength $places] vias $name in place of [$pin_via getName]"
}
