# Clock arrival at port registers

# Hold the spread of the clk port flops, latest less earliest, to 30 ps: the
# skew that every clk port budget in the engine's constraints sets aside,
# there counted from the mean arrival. ring_clk's budgets leave hundreds of
# picoseconds of its 5 ns, so its spread is reported only.
set skew_limit 30.0
set judged_clocks {clk}

# Read the inputs of one corner, each corner in a session of its own
set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  puts "FAIL input: unknown corner $corner"
  exit 1
}
set process [dict get {slow SS typical TT fast FF} $corner]
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
set extra_libs [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}]
set skipped_ports [expr {[info exists ::env(CHECK_SKIP_PORTS)] ? $::env(CHECK_SKIP_PORTS) : {}}]
set published_lib $::env(PUBLISHED_LIB)
set inputs [concat $extra_lefs $extra_libs [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC) $published_lib]]
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL input: cannot read $file"
    exit 1
  }
}

# Read the kit's views of this corner and the macros' views
foreach flavour {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $extra_libs {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}

# Read the routed layout, its functional constraints as after the tree, and
# its extracted wires
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set design [$block getName]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
puts "Clock arrival in $design at $corner ($process), functional mode"

# Read a published clock latency: the earliest and latest clock tree path of
# a Liberty view at the given slew (ps), each interpolated in its table
proc published_latency {file clock slew} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "$file has no pin $clock"
  }
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} [string range $text $at end] -> template values]} {
      error "$file has no $kind on $clock"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {index_1\s*\("([^"]*)"\)} [string range $text $at end] -> index]} {
      error "$file has no template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    if {$slew <= [lindex $index 0]} {
      set value [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew > $low && $slew <= $high} {
        set before [lindex $values [expr {$i - 1}]]
        set after [lindex $values $i]
        set value [expr {$before + ($after - $before) * ($slew - $low) / ($high - $low)}]
        break
      }
    }
    lappend found $value
  }
  return $found
}

# Take a clock pin's arrival midway between early and late, as the port
# budgets' mean does
proc arrival_of {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Find the flops at the ports: D reached from a data input, or output
# reaching a data output, through combinational cells only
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
  if {$name in $skipped_ports || $name in $clock_ports} {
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
set port_flops [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[regsub {.*/} [get_full_name $pin] {}] eq "D" && [dict exists $registers [get_full_name $cell]]} {
    dict set port_flops [get_full_name $cell] $cell
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[dict exists $registers [get_full_name $cell]]} {
    dict set port_flops [get_full_name $cell] $cell
  }
}
puts [format "Ports: %d data inputs and %d data outputs, %s left out; %d of %d flops at the ports" \
  [llength $data_inputs] [llength $data_outputs] [expr {$skipped_ports eq "" ? "none" : $skipped_ports}] \
  [dict size $port_flops] [dict size $registers]]

# Collect each port flop's arrival by clock
set arrivals [dict create]
set unmeasured {}
dict for {name cell} $port_flops {
  set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $pin] != 1} {
    lappend unmeasured $name
    continue
  }
  set clocks [get_property $pin clocks]
  set time [arrival_of $pin]
  if {[llength $clocks] != 1 || $time eq ""} {
    lappend unmeasured $name
    continue
  }
  dict lappend arrivals [get_name $clocks] [list $time $name]
}

# Count and print each judged item
source [file join [file dirname [info script]] tally.tcl]

# Report each clock's port flops against the budgets' mean arrival
check measured [expr {[llength $unmeasured] == 0 && [dict size $arrivals] > 0}] \
  "[llength $unmeasured] port flops without one clock and an arrival [lrange $unmeasured 0 2]"
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    check "$clock port flops" 0 "no port flop on $clock"
    continue
  }
  set times [lsort -real -index 0 [dict get $arrivals $clock]]
  set values [lmap item $times {lindex $item 0}]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set reference [mean_clock_arrival $clock]
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set offset [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $reference)}}]]
  puts [format "Clock %s: %d port flops, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $clock [llength $values] [lindex $earliest 0] $mean [lindex $latest 0] $spread]
  puts [format "  earliest %s, latest %s" [lindex $earliest 1] [lindex $latest 1]]
  puts [format "  mean of all flops %.1f ps (the budgets' reference), port flops at most %.1f ps from it, where the budgets allow %.0f ps" $reference $offset $skew_limit]
  puts "Summary: $design $corner $clock [llength $values] [format {%.1f %.1f %.1f %.1f %.1f %.1f} [lindex $earliest 0] $mean [lindex $latest 0] $spread $reference $offset]"
  if {$clock in $judged_clocks} {
    check "$clock skew" [expr {$spread <= $skew_limit}] \
      [format "%.1f ps between the port flops, limit %.1f ps" $spread $skew_limit]
  }
}

# Compare with the published latency of the engine, at the engine's own
# clock ports or at each engine's pins in the top
set engines [get_cells -quiet -filter "ref_name == esc_engine" *]
foreach clock {clk ring_clk} {
  set reference [mean_clock_arrival $clock]
  if {[llength $engines] == 0} {
    set slew [get_property [get_ports $clock] slew_max_rise]
    lassign [published_latency $published_lib $clock $slew] early late
    set published [expr {($early + $late) / 2.0}]
    set flops [lmap item [dict get $arrivals $clock] {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts [format "Published %s latency at %.1f ps slew: %.1f to %.1f ps, mean %.1f ps; port flops' mean %+.1f ps and all flops' mean %+.1f ps from it" \
      $clock $slew $early $late $published [expr {$mean - $published}] [expr {$reference - $published}]]
    continue
  }
  foreach engine $engines {
    set name [get_full_name $engine]
    set pin [get_pins $name/$clock]
    set time [arrival_of $pin]
    if {$time eq ""} {
      check "$name/$clock" 0 "no arrival at the pin"
      continue
    }
    lassign [published_latency $published_lib $clock [get_property $pin slew_max_rise]] early late
    set inside [expr {$time + ($early + $late) / 2.0}]
    puts [format "Engine %s/%s: pin %.1f ps, published %.1f to %.1f ps, registers at about %.1f ps, %+.1f ps from the top's mean %.1f ps" \
      $name $clock $time $early $late $inside [expr {$inside - $reference}] $reference]
    puts "Summary: $design $corner $name/$clock [format {%.1f %.1f %.1f} $time $inside [expr {$inside - $reference}]]"
  }
}

# Print the totals and fail on any miss
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
