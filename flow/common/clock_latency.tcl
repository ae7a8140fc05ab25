# Port registers and published clock latency

# Find the registers at the data ports: D reached from a data input, or Q
# reaching a data output, through combinational cells only. Clock ports and
# the ports named in skipped are left out. Returns a dict of name and cell.
proc port_registers {skipped} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_inputs {}
  set data_outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skipped || $name in $clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend data_inputs $port
    } elseif {[get_property $port direction] eq "output"} {
      lappend data_outputs $port
    }
  }
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni $macros} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set found [dict create]
  foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[regsub {.*/} [get_full_name $pin] {}] eq "D" && [dict exists $registers [get_full_name $cell]]} {
      dict set found [get_full_name $cell] $cell
    }
  }
  foreach pin [get_fanin -to $data_outputs -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[dict exists $registers [get_full_name $cell]]} {
      dict set found [get_full_name $cell] $cell
    }
  }
  return $found
}

# Take a clock pin's arrival midway between early and late, as the port
# budgets' mean does
proc clock_pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Read a block's published latency (ps) of a clock at a slew at its clock
# pin, interpolated in the table that the block's views carry
proc published_latency {file clock slew} {
  set stream [open $file]
  set points {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name point latency
    if {$name eq $clock} {
      lappend points [list $point $latency]
    }
  }
  close $stream
  if {[llength $points] < 2} {
    error "$file has no latency table for $clock"
  }
  set points [lsort -real -index 0 $points]
  set index 1
  while {$index < [llength $points] - 1 && $slew > [lindex $points $index 0]} {
    incr index
  }
  set low [lindex $points [expr {$index - 1}]]
  set high [lindex $points $index]
  lassign $low x0 y0
  lassign $high x1 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
