# Spine buses

# Keep M2 and M3 for the cells' own wiring
# With more of M2 and M3 held back than the platform's 0.25, the router
# takes the vertical spine buses onto M5 and M7 and the engine connections
# onto M4 and M6. The setting is kept in the database for global routing.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5

# Measure the longest and mean pin box of a set of nets
proc report_bus {name nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set longest 0
  set total 0
  foreach net $nets {
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
    }
    set span [expr {($x2 - $x1 + $y2 - $y1) / double($dbu)}]
    set longest [expr {max($longest, $span)}]
    set total [expr {$total + $span}]
  }
  set count [llength $nets]
  if {$count == 0} {
    puts "Bus $name: no nets found"
    return
  }
  puts [format "Bus %-14s %4d nets, longest %6.1f um, mean %6.1f um" \
    $name $count $longest [expr {$total / $count}]]
}

# Collect the nets on engine pins
proc engine_nets {instances patterns} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $instances {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# Collect the nets driven by registers of a unit
proc register_nets {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Report each bus against the plan
for {set pair 0} {$pair < 4} {incr pair} {
  set engines [list u_p${pair}w u_p${pair}e]
  report_bus dispatch$pair [engine_nets $engines disp_*]
  report_bus exit$pair [engine_nets $engines exit_*]
  if {$pair < 3} {
    report_bus hand_off$pair [engine_nets $engines hand_*]
  }
}
report_bus ring [engine_nets {u_p0w u_p0e u_p1w u_p1e u_p2w u_p2e u_p3w u_p3e} {ring_in_* ring_out_*}]
report_bus southbound [register_nets {^u_station[0-3][./](threshold|full|free|load|drained)_out}]
report_bus northbound [register_nets {^u_station[0-3][./](increment|empty|drops|idle|bound)_\w*out}]

# Put each port's buffer on its pin. The first placement places the
# buffers by the pin regions that order the scan chains, before the pin
# table places the pins, and the placement after it left some of them far
# from their pins: north_data[5]'s buffer stood 65 um from its pin, with
# three more buffers on the way back (run top-f1).
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "Port buffers: $moved placed at their pins"
}
place_port_buffers

# Buffer every wire longer than the repeater spacing
# A repeater pays only on wires longer than 1.4 times the optimum spacing,
# which is 120 um on M4 and M5, so the bound is 170 um.
set repeater_spacing 170
repair_design -max_wire_length $repeater_spacing
estimate_parasitics -placement
