# Top clock tree

# Sourced before and after the tree is built. The tree builder alone
# balanced each station against the engines of its own pair, whose clock
# pins lie along the spine, and so clocked the north band up to 300 ps after
# the south band. The clk tree is therefore built on a trunk up the middle
# of the spine, with a tap for each group of registers and for the engines
# of each pair, and the taps are delayed to one arrival. The spine's taps
# hang on a trunk of their own whose root carries the delay that they all
# need, because delay chains of their own, up to 27 buffers a tap, put
# 500 ps of clock path outside the common path of spine-to-spine paths,
# and the 5% derates then cost them 55 ps (run top-r3).

# Estimate clock wires as M5 (19 ohm/um). The platform's average of
# 51 ohm/um overstates the delay of the spine's long trunk.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set units [$block getDefUnits]

# Place a clock buffer and return the net that it drives
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

if {![info exists ::top_tree_pending]} {
  set ::top_tree_pending 1

  # Measure the spine and the pairs from the engines
  set spine_x 0.0
  set pair_bottom {}
  set pin_height 0.0
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [[$block findInst u_p${pair}w] getBBox]
    set east [[$block findInst u_p${pair}e] getBBox]
    set spine_x [expr {([$west xMax] + [$east xMin]) / 2.0 / $units}]
    lappend pair_bottom [expr {double([$west yMin]) / $units}]
    set pin_height [expr {double([$west yMax] - [$west yMin]) / $units}]
  }
  set pitch [expr {[lindex $pair_bottom 1] - [lindex $pair_bottom 0]}]
  set south_top [lindex $pair_bottom 0]
  set north_bottom [expr {[lindex $pair_bottom 3] + $pin_height}]

  # Sort a clock's sinks into groups by height, the engines by pair
  proc sort_sinks {root south_top north_bottom pitch} {
    set units [[ord::get_db_block] getDefUnits]
    set groups [dict create]
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^u_p([0-3])[we]$} [$inst getName] -> pair]} {
        dict lappend groups engines$pair $iterm
        continue
      }
      lassign [$inst getLocation] x y
      set y [expr {double($y) / $units}]
      if {$y < $south_top} {
        set group south
      } elseif {$y >= $north_bottom} {
        set group north
      } else {
        set group pair[expr {min(3, int(($y - $south_top) / $pitch))}]
      }
      dict lappend groups $group $iterm
    }
    return $groups
  }

  # Hang a tap at a group's middle on the trunk net that passes there, and
  # move the group's pins onto it
  proc hang_tap {name master x points iterms} {
    set units [[ord::get_db_block] getDefUnits]
    set total 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
      }
      set total [expr {$total + double($pin_y) / $units}]
      $iterm disconnect
    }
    set y [expr {$total / [llength $iterms]}]
    set feed [lindex $points 0 1]
    foreach point $points {
      if {[lindex $point 0] <= $y} {
        set feed [lindex $point 1]
      }
    }
    set tap [clock_buffer $name $master $x $y $feed]
    set members {}
    foreach iterm $iterms {
      $iterm connect $tap
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend ::clock_taps [list $name $members]
    puts [format "Clock: tap %s at y = %.1f um on %s for %d pins" $name $y [$feed getName] [llength $iterms]]
  }

  # Build the engines' trunk up the middle of the spine from the clock pin,
  # one buffer about every 110 um, and the spine's trunk beside it from a
  # root buffer of its own
  set trunk_heights {30.0 140.0 250.0 360.0 470.0}
  set root [[$block findBTerm clk] getNet]
  set groups [sort_sinks $root $south_top $north_bottom $pitch]
  set trunk [list [list 0.0 $root]]
  set net $root
  foreach y $trunk_heights {
    set net [clock_buffer clk_trunk_[expr {int($y)}] BUFx12f_ASAP7_75t_R $spine_x $y $net]
    lappend trunk [list $y $net]
  }
  set spine_offset 4.0
  set net [clock_buffer clk_spine_root BUFx12f_ASAP7_75t_R [expr {$spine_x + $spine_offset}] 10.0 $root]
  set spine_trunk [list [list 0.0 $net]]
  foreach y $trunk_heights {
    set net [clock_buffer clk_spine_[expr {int($y)}] BUFx12f_ASAP7_75t_R [expr {$spine_x + $spine_offset}] $y $net]
    lappend spine_trunk [list $y $net]
  }

  # Hang the clk taps: the spine's groups on the spine's trunk, each pair's
  # engines on the engines' trunk
  set ::clock_taps {}
  dict for {group iterms} $groups {
    if {[regexp {^engines([0-3])$} $group -> pair]} {
      hang_tap clk_engine_pair$pair BUFx4_ASAP7_75t_R $spine_x $trunk $iterms
    } else {
      hang_tap clk_tap_$group BUFx12f_ASAP7_75t_R $spine_x $spine_trunk $iterms
    }
  }

  # Build ring_clk the same way, on a trunk on the other side of the spine's
  # middle, with a tap for each band's registers and for each pair's engines.
  # Left to the tree builder, the engines' ring registers came out up to
  # 191 ps from the top's (run top-f11).
  set root [[$block findBTerm ring_clk] getNet]
  set groups [sort_sinks $root $south_top $north_bottom $pitch]
  set ring_x [expr {$spine_x - $spine_offset}]
  set ring_trunk [list [list 0.0 $root]]
  set net $root
  foreach y $trunk_heights {
    set net [clock_buffer ring_trunk_[expr {int($y)}] BUFx12f_ASAP7_75t_R $ring_x $y $net]
    lappend ring_trunk [list $y $net]
  }
  dict for {group iterms} $groups {
    if {[regexp {^engines([0-3])$} $group -> pair]} {
      hang_tap ring_engine_pair$pair BUFx4_ASAP7_75t_R $ring_x $ring_trunk $iterms
    } elseif {$group in {south north}} {
      hang_tap ring_tap_$group BUFx12f_ASAP7_75t_R $ring_x $ring_trunk $iterms
    } else {
      error "ring_clk sinks at the height of $group, where the tree builder has no tap"
    }
  }
  return
}

# Buffer the long wires that remain. One wire of ring_clk ran 360 um up the
# spine and broke the slew limit at its far end.
repair_clock_nets -max_wire_length 150

# Delay a clock tap's input until it arrives the given time later (ps)
proc delay_tap {tap shift} {
  set pin [get_pins $tap/A]
  set target [expr {[get_property $pin arrival_max_rise] + $shift}]
  set count 0
  while {[get_property $pin arrival_max_rise] < $target - 4 && $count < 40} {
    set name ${tap}_delay$count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    incr count
  }
  return $count
}

# Find each group's mean arrival at SS, and each engine's, which is its
# pin's arrival and the latency that the engine publishes to its port
# registers. The mean comes from the sign-off command's constraint
# procedures, as the port budgets do.
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/../common/clock_latency.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
set engine_latency $::env(ENGINE_VIEWS)/esc_engine_slow.latency
set arrival [dict create]
foreach item $::clock_taps {
  lassign $item tap members
  set clock [expr {[string match ring_* $tap] ? "ring_clk" : "clk"}]
  set times {}
  foreach name $members {
    set pin [get_pins $name]
    set time [clock_pin_arrival $pin]
    if {[string match *_engine_* $tap]} {
      set time [expr {$time + [published_latency $engine_latency $clock [get_property $pin slew_max]]}]
    }
    lappend times $time
  }
  if {[string match *_engine_* $tap]} {
    dict set arrival $clock $tap [tcl::mathfunc::max {*}$times]
  } else {
    dict set arrival $clock $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# Delay clk's spine root by what every spine tap needs, then every tap to
# meet the latest
set taps [dict get $arrival clk]
set latest [tcl::mathfunc::max {*}[dict values $taps]]
set common $latest
dict for {tap time} $taps {
  if {![string match clk_engine_* $tap]} {
    set common [expr {min($common, $latest - $time)}]
  }
}
set before [get_property [get_pins clk_spine_root/A] arrival_max_rise]
set count [delay_tap clk_spine_root $common]
set shift [expr {[get_property [get_pins clk_spine_root/A] arrival_max_rise] - $before}]
puts [format "Clock: spine root %d delay buffers for %.1f ps of %.1f ps" $count $shift $common]
dict for {tap time} $taps {
  if {![string match clk_engine_* $tap]} {
    set time [expr {$time + $shift}]
  }
  set count [delay_tap $tap [expr {$latest - $time}]]
  puts [format "Clock: %s at %.1f ps, %d delay buffers for %.1f ps" $tap $time $count $latest]
}

# Delay every ring_clk tap to meet the latest, which is an engine's, since
# the engines' ring registers lie their published latency behind the pins
set taps [dict get $arrival ring_clk]
set latest [tcl::mathfunc::max {*}[dict values $taps]]
dict for {tap time} $taps {
  set count [delay_tap $tap [expr {$latest - $time}]]
  puts [format "Clock: %s at %.1f ps, %d delay buffers for %.1f ps" $tap $time $count $latest]
}
detailed_placement

# Read the constraints again, so that port delays follow the tree
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Let the inputs change as early as in scan shift, at the mean clock arrival
# itself rather than 50 ps after it. The repairs of this and the later
# stages then meet hold in both modes while setup keeps the functional
# budgets. With the tree's 750 ps of latency at SS, the derates alone put
# about 45 ps between the reference register and a port's register at FF.
set core_inputs [get_ports {south_valid south_first south_data[*] south_id[*] south_tag south_last north_ready scan_en}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain % 2 == 0} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
  } else {
    lappend ring_inputs [get_ports "scan_in\[$chain\]"]
  }
}
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs

# Leave the ports' hold to the ECO on the routed top. Repaired here, on the
# taps' estimated arrivals and with the margin that the engines' borders
# need, the port paths took up to 110 ps of hold buffers at SS that the
# routed top did not need, and the south and north ports missed setup at
# 0.909 ns by up to 62 ps (run top-f1). The ECO repairs every hold miss
# at FF and at SS on the routed and trimmed taps.
set_false_path -hold -from [concat $core_inputs $ring_inputs]
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement

# Repair timing and legalize
repair_timing_helper
detailed_placement
