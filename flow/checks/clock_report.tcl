# Clock arrival at port registers

# Hold each port register within the allowance that the port budgets set
# aside, counted from its clock's mean arrival at the registers of its own
# level: 30 ps for clk and 200 ps for ring_clk, which the engine's budgets
# derive from. The engines' port registers at the top, the published
# latency behind their pins, are held to the same allowance from the top's
# mean.
set allowance [dict create clk 30.0 ring_clk 200.0]
if {[info exists ::env(CHECK_ALLOWANCE)]} {
  set allowance $::env(CHECK_ALLOWANCE)
}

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
set published $::env(PUBLISHED_LATENCY)
set inputs [concat $extra_lefs $extra_libs [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC) $published]]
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

source [file dirname [info script]]/../common/clock_latency.tcl

# Find the flops at the ports
set port_flops [port_registers $skipped_ports]
set registers [llength [all_registers -edge_triggered -cells]]
puts [format "Ports: %s left out; %d of %d registers at the ports" \
  [expr {$skipped_ports eq "" ? "none" : $skipped_ports}] [dict size $port_flops] $registers]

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
  set time [clock_pin_arrival $pin]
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
  set limit [dict get $allowance $clock]
  puts [format "  mean of all flops %.1f ps (the budgets' reference), port flops at most %.1f ps from it, where the budgets allow %.0f ps" $reference $offset $limit]
  puts "Summary: $design $corner $clock [llength $values] [format {%.1f %.1f %.1f %.1f %.1f %.1f} [lindex $earliest 0] $mean [lindex $latest 0] $spread $reference $offset]"
  check "$clock port registers" [expr {$offset <= $limit}] \
    [format "%.1f ps from the mean arrival at most, allowance %.1f ps" $offset $limit]
}

# Compare the published latency with the port registers at the engine's
# own clock ports, and hold the engines' port registers at the top to the
# top's mean
set engines [get_cells -quiet -filter "ref_name == esc_engine" *]
foreach clock {clk ring_clk} {
  set reference [mean_clock_arrival $clock]
  set limit [dict get $allowance $clock]
  if {[llength $engines] == 0} {
    set slew [get_property [get_ports $clock] slew_max_rise]
    set latency [published_latency $published $clock $slew]
    set flops [lmap item [dict get $arrivals $clock] {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts [format "Published %s latency at %.1f ps slew: %.1f ps; port flops' mean %.1f ps, %+.1f ps from it with the port's driver" \
      $clock $slew $latency $mean [expr {$mean - $latency}]]
    continue
  }
  set worst 0.0
  foreach engine $engines {
    set name [get_full_name $engine]
    set pin [get_pins $name/$clock]
    set time [clock_pin_arrival $pin]
    if {$time eq ""} {
      check "$name/$clock" 0 "no arrival at the pin"
      continue
    }
    set latency [published_latency $published $clock [get_property $pin slew_max_rise]]
    set inside [expr {$time + $latency}]
    set difference [expr {$inside - $reference}]
    set worst [expr {max($worst, abs($difference))}]
    puts [format "Engine %s/%s: pin %.1f ps, published %.1f ps, port registers at %.1f ps, %+.1f ps from the top's mean %.1f ps" \
      $name $clock $time $latency $inside $difference $reference]
    puts "Summary: $design $corner $name/$clock [format {%.1f %.1f %.1f} $time $inside $difference]"
  }
  check "engine $clock port registers" [expr {$worst <= $limit}] \
    [format "%.1f ps from the top's mean at most, allowance %.1f ps" $worst $limit]
}

# Read a block's published span (ps) of a clock's registers at a slew at its
# clock pin: the earliest and the latest register, interpolated
proc published_span {file clock slew} {
  set stream [open $file]
  set points {}
  while {[gets $stream line] >= 0} {
    lassign $line kind name point earliest latest
    if {$kind eq "span" && $name eq $clock} {
      lappend points [list $point $earliest $latest]
    }
  }
  close $stream
  if {[llength $points] < 2} {
    error "$file has no span table for $clock"
  }
  set points [lsort -real -index 0 $points]
  set index 1
  while {$index < [llength $points] - 1 && $slew > [lindex $points $index 0]} {
    incr index
  }
  lassign [lindex $points [expr {$index - 1}]] x0 early0 late0
  lassign [lindex $points $index] x1 early1 late1
  set share [expr {($slew - $x0) / ($x1 - $x0)}]
  return [list [expr {$early0 + ($early1 - $early0) * $share}] [expr {$late0 + ($late1 - $late0) * $share}]]
}

# Hold the ring to its own targets, apart from the budgets' allowance: every
# ring register of the top and of the engines within 50 ps of the top's ring
# mean, and each ring node within 50 ps of the next one along the ring
set ring_target [expr {[info exists ::env(CHECK_RING_TARGET)] ? $::env(CHECK_RING_TARGET) : 50.0}]
if {[llength $engines] > 0} {
  set reference [mean_clock_arrival ring_clk]
  set bands [dict create]
  set top_times {}
  foreach cell [all_registers -clock ring_clk -cells] {
    if {[get_property $cell ref_name] eq "esc_engine"} {
      continue
    }
    set time [clock_pin_arrival [get_pins -of_objects $cell -filter "is_register_clock == 1"]]
    lappend top_times $time
    if {[regexp {^u_(south|north)/} [get_full_name $cell] -> band]} {
      dict lappend bands $band $time
    }
  }
  set top_times [lsort -real $top_times]
  set worst [tcl::mathfunc::max {*}[lmap time $top_times {expr {abs($time - $reference)}}]]
  puts [format "Ring registers of the top: %d, arrival %.1f to %.1f ps, at most %.1f ps from the top's ring mean %.1f ps" \
    [llength $top_times] [lindex $top_times 0] [lindex $top_times end] $worst $reference]
  check "top ring registers" [expr {$worst <= $ring_target}] \
    [format "%.1f ps from the top's ring mean at most, target %.1f ps" $worst $ring_target]

  set nodes [dict create]
  foreach band {south north} {
    if {![dict exists $bands $band]} {
      check "ring node $band" 0 "no ring register in u_$band"
      continue
    }
    set times [dict get $bands $band]
    dict set nodes $band [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set worst 0.0
  foreach engine $engines {
    set name [get_full_name $engine]
    set pin [get_pins $name/ring_clk]
    set time [clock_pin_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    lassign [published_span $published ring_clk $slew] earliest latest
    set low [expr {$time + $earliest - $reference}]
    set high [expr {$time + $latest - $reference}]
    set worst [expr {max($worst, abs($low), abs($high))}]
    dict set nodes $name [expr {$time + [published_latency $published ring_clk $slew]}]
    puts [format "Ring registers of %s: %+.1f to %+.1f ps from the top's ring mean" $name $low $high]
  }
  check "engine ring registers" [expr {$worst <= $ring_target}] \
    [format "%.1f ps from the top's ring mean at most, target %.1f ps" $worst $ring_target]

  set order {south u_p0w u_p0e u_p1w u_p1e u_p2w u_p2e u_p3w u_p3e north}
  set worst 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    if {![dict exists $nodes $from] || ![dict exists $nodes $to]} {
      check "ring hop $from to $to" 0 "no arrival at one of the nodes"
      continue
    }
    set step [expr {[dict get $nodes $to] - [dict get $nodes $from]}]
    set worst [expr {max($worst, abs($step))}]
    puts [format "Ring hop %s to %s: %.1f to %.1f ps, %+.1f ps" $from $to [dict get $nodes $from] [dict get $nodes $to] $step]
    puts "Summary: $design $corner ring_hop_${from}_${to} [format %.1f $step]"
  }
  check "adjacent ring nodes" [expr {$worst <= $ring_target}] \
    [format "%.1f ps between adjacent nodes at most, target %.1f ps" $worst $ring_target]
}

# Print the totals and fail on any miss
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
