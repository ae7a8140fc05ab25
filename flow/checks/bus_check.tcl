# Bus plan check

# Count wire pieces under 1 um, a few pitches, as jogs at vias: they are
# reported on any layer but never judged as runs
set jog_limit 1.0

# Match the plan's tables and bus names to the levels and buses found here
set plan_tables {powassan_esc {Spine buses} esc_engine {Engine buses}}
set plan_names {
  Dispatch dispatch
  {Exit message} exit_message
  {Exit result} exit_result
  Credit credit
  Hand-off hand_off
  {Southbound state} southbound
  {Northbound control} northbound
  {Final score} final_score
  {Credit forward} credit_forward
  Ring ring
  {Leaf row} leaf_row
  {Partial leaves} partial_leaves
  {Leaf index and leaf} leaf_index
}

# Count and print each judged item
source [file join [file dirname [info script]] tally.tcl]

# Read the kit's views, the macros' views and the routed layout
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  lappend lefs {*}$::env(CHECK_LEFS)
}
foreach file [concat $lefs [list $::env(CHECK_DEF) $::env(CHECK_PLAN)]] {
  if {![file readable $file]} {
    puts "FAIL input: cannot read $file"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]
set design [$block getName]
if {![dict exists $plan_tables $design]} {
  puts "FAIL input: the plan has no bus table for $design"
  exit 1
}
puts "Checking $design from $::env(CHECK_DEF) against $::env(CHECK_PLAN)"

# Read the plan's bus table for this level, row by row
set stream [open $::env(CHECK_PLAN)]
set lines [split [read $stream] "\n"]
close $stream
set table [dict get $plan_tables $design]
set start [lsearch -exact $lines ".. list-table:: $table"]
if {$start < 0} {
  puts "FAIL plan: no table '$table'"
  exit 1
}
set rows {}
set row {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {[regexp {^\S} $line]} {
    break
  }
  if {[regexp {^   \* - (.*)$} $line -> field]} {
    if {[llength $row]} {
      lappend rows $row
    }
    set row [list $field]
  } elseif {[regexp {^     - ?(.*)$} $line -> field]} {
    lappend row $field
  } elseif {[regexp {^       +(\S.*)$} $line -> more] && [llength $row]} {
    lset row end "[lindex $row end] $more"
  }
}
if {[llength $row]} {
  lappend rows $row
}
set header [lindex $rows 0]
set columns [dict create]
foreach name {Bus Registers {Hop length} Layers Repeaters} {
  set column [lsearch -exact $header $name]
  if {$column < 0} {
    puts "FAIL plan: table '$table' has no column $name"
    exit 1
  }
  dict set columns $name $column
}
set plan [dict create]
foreach row [lrange $rows 1 end] {
  set name [regsub { b( \(.*\))?$} [lindex $row [dict get $columns Bus]] {}]
  if {![dict exists $plan_names $name]} {
    check "plan $name" 0 "the plan lists a bus that this check cannot find"
    continue
  }
  set layers [lsort -unique [regexp -all -inline {M\d} [lindex $row [dict get $columns Layers]]]]
  if {![llength $layers]} {
    check "plan $name" 0 "no layers given"
    continue
  }
  dict set plan [dict get $plan_names $name] [dict create name $name layers $layers \
    registers [lindex $row [dict get $columns Registers]] hop [lindex $row [dict get $columns {Hop length}]] \
    repeaters [lindex $row [dict get $columns Repeaters]]]
}

# Read the plan's repeater spacing
set text [join $lines " "]
if {![regexp {once a wire passes (\d+) um} $text -> spacing]} {
  puts "FAIL plan: no repeater spacing found"
  exit 1
}
puts "Plan: [dict size $plan] buses in '$table', repeaters once a wire passes $spacing um"

# Name the routing layers by level
set layer_names [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_names [$layer getRoutingLevel] [$layer getName]
  }
}

# Sort cells: repeaters, registers and the rest, each in its unit
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}
proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc unit_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  set name [plain_name $inst]
  if {[regexp {^(u_[a-z]+[0-9]*)/} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([a-z_]+)(\[\d+\])?\.} $name -> unit index]} {
    return $unit
  }
  return top
}

# Follow a driver's net through repeaters to its loads, leaving out scan
# inputs. A bit of a bus is such a tree, from one driver through buffers,
# inverters and hold cells.
proc follow {driver} {
  set nets {}
  set repeaters 0
  set loads {}
  set queue [list [$driver getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
        lappend loads $iterm
      }
    }
  }
  return [list $nets $repeaters $loads]
}

# Follow a load pin back through repeaters to its driver
proc driver_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Measure a net's routed wire: the length on each layer, the part of it in
# pieces longer than a jog, and the longest path along the wire
# from the driver to a load other than a scan input, in um. Pins attach to
# the wire points inside their shapes, or else to the nearest point.
proc measure_net {net} {
  global units jog_limit
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set points [dict create]
  set level 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
      dict set points $level "$x,$y" [list $x $y]
      if {[llength $last]} {
        lappend segments [list $level {*}$last $x $y]
      }
      set last [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      if {[llength $last]} {
        lassign $last x y
        lappend vias [list $x $y $bottom $top]
        dict set points $bottom "$x,$y" [list $x $y]
        dict set points $top "$x,$y" [list $x $y]
      }
      set level [[$decoder getLayer] getRoutingLevel]
    }
  }

  # Join the points along each segment, and the layers at each via
  set graph [dict create]
  set lengths [dict create]
  foreach segment $segments {
    lassign $segment level x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set long [expr {$length > $jog_limit * $units ? $length : 0}]
    if {[dict exists $lengths $level]} {
      lassign [dict get $lengths $level] total runs
      dict set lengths $level [list [expr {$total + $length}] [expr {$runs + $long}]]
    } else {
      dict set lengths $level [list $length $long]
    }
    set along {}
    dict for {key point} [dict get $points $level] {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend along [list [expr {abs($x - $x1) + abs($y - $y1)}] "$level,$key"]
      }
    }
    set along [lsort -integer -index 0 $along]
    for {set i 1} {$i < [llength $along]} {incr i} {
      lassign [lindex $along [expr {$i - 1}]] from_at from
      lassign [lindex $along $i] to_at to
      dict lappend graph $from [list $to [expr {$to_at - $from_at}]]
      dict lappend graph $to [list $from [expr {$to_at - $from_at}]]
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend graph "$bottom,$x,$y" [list "$top,$x,$y" 0]
    dict lappend graph "$top,$x,$y" [list "$bottom,$x,$y" 0]
  }

  # Attach the pins
  set sources {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set attach [attach_points $points [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$iterm isOutputSignal]} {
      lappend sources $attach
    } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
      lappend sinks $attach
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set attach [attach_points $points [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources $attach
    } else {
      lappend sinks $attach
    }
  }
  if {[llength $sources] != 1} {
    return [list $lengths -1]
  }

  # Find the shortest way along the wire to each load, and keep the longest
  set distance [dict create]
  set open {}
  foreach {node gap} [lindex $sources 0] {
    dict set distance $node $gap
    lappend open [list $gap $node]
  }
  while {[llength $open]} {
    set open [lsort -integer -index 0 $open]
    set open [lassign $open head]
    lassign $head here node
    if {$here > [dict get $distance $node]} {
      continue
    }
    if {![dict exists $graph $node]} {
      continue
    }
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set total [expr {$here + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        lappend open [list $total $next]
      }
    }
  }
  set longest 0
  foreach attach $sinks {
    set best -1
    foreach {node gap} $attach {
      if {[dict exists $distance $node]} {
        set total [expr {[dict get $distance $node] + $gap}]
        if {$best < 0 || $total < $best} {
          set best $total
        }
      }
    }
    if {$best < 0} {
      return [list $lengths -1]
    }
    set longest [expr {max($longest, $best)}]
  }
  return [list $lengths [expr {double($longest) / $units}]]
}

# List the wire points inside a pin's box, or the nearest one with its
# distance, as {node distance ...}
proc attach_points {points x1 y1 x2 y2} {
  set inside {}
  set nearest {}
  set nearest_gap -1
  dict for {level keys} $points {
    dict for {key point} $keys {
      lassign $point x y
      set gap [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
      if {$gap == 0} {
        lappend inside "$level,$key" 0
      } elseif {$nearest_gap < 0 || $gap < $nearest_gap} {
        set nearest [list "$level,$key" $gap]
        set nearest_gap $gap
      }
    }
  }
  return [expr {[llength $inside] ? $inside : $nearest}]
}

# Collect the bits of the top's buses by the units at their ends and the
# engine pins or register names there
set bits [dict create]
proc add_bit {bus hop driver tree} {
  global bits
  dict lappend bits $bus [list $hop $driver {*}$tree]
}

# Sort a connection between two units into its bus, or into scan, or none
proc classify_top {driver load} {
  set driver_inst [$driver getInst]
  set load_inst [$load getInst]
  set driver_unit [unit_of $driver_inst]
  set load_unit [unit_of $load_inst]
  set driver_pin [[$driver getMTerm] getName]
  set load_pin [[$load getMTerm] getName]
  set driver_name [plain_name $driver_inst]
  set load_name [plain_name $load_inst]
  if {$load_pin in {SI SE} || [string match scan_* $load_pin] || [string match scan_* $driver_pin]} {
    return scan
  }
  if {[regexp {^u_p([0-3])[we]$} $load_unit -> pair]} {
    if {[string match disp_* $load_pin]} {
      return "dispatch $pair"
    }
    if {[string match exit_result_* $load_pin]} {
      return "exit_result $pair"
    }
    if {[string match ring_in_* $load_pin]} {
      return "ring"
    }
    return ""
  }
  if {[regexp {^u_p([0-3])[we]$} $driver_unit -> pair]} {
    if {[regexp {^exit_(valid|buf|score|id|tag)} $driver_pin]} {
      return "exit_message $pair"
    }
    if {[regexp {^(credit_|idle$)} $driver_pin]} {
      return "credit $pair"
    }
    if {[string match hand_* $driver_pin]} {
      return "hand_off $pair"
    }
    if {[string match ring_out_* $driver_pin]} {
      return "ring"
    }
    return ""
  }
  if {[regexp {/forward_} $driver_name]} {
    return "credit_forward"
  }
  if {[regexp {/(threshold|full|free|load|drained)_out} $driver_name]} {
    return "southbound"
  }
  if {$driver_unit eq "u_station3" && $load_unit eq "u_topk" && [string match u_topk/entry_* $load_name]} {
    return "final_score"
  }
  if {[regexp {/(increment_\w+_out|empty_out|drops_out|idle_out|bound_\w+_out)} $driver_name]} {
    return "northbound"
  }
  if {$driver_unit eq "u_south" && $load_unit eq "u_station0" && ![regexp {/(disp_|reset_)} $load_name]} {
    return "northbound"
  }
  return ""
}

# Follow every driver of the top, constants aside, to the units it reaches
if {$design eq "powassan_esc"} {
  set unlisted [dict create]
  foreach inst [$block getInsts] {
    if {[is_repeater $inst] || [string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach driver [$inst getITerms] {
      if {![$driver isOutputSignal] || [$driver getNet] eq "NULL" || [[$driver getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set tree [follow $driver]
      set unit [unit_of $inst]
      set bus ""
      set far {}
      foreach load [lindex $tree 2] {
        set load_unit [unit_of [$load getInst]]
        if {$load_unit eq $unit} {
          continue
        }
        set kind [classify_top $driver $load]
        if {$kind eq "scan"} {
          continue
        }
        if {$bus eq ""} {
          set bus $kind
        }
        if {$load_unit ni $far} {
          lappend far $load_unit
        }
      }
      if {![llength $far]} {
        continue
      }
      if {$bus eq ""} {
        dict lappend unlisted "$unit -> [join [lsort $far] {, }]" $tree
        continue
      }
      add_bit [lindex $bus 0] $unit $driver $tree
    }
  }
}

# Collect the engine's leaf buses: the leaf row from its registers to the
# first select stage, the partial leaves through the select logic, and the
# lanes' leaf index out to the channel with the leaf back to the lanes.
# Synthesis leaves no names on the select stages, so every net of the
# select logic counts as a partial leaf.
proc leaf_register {inst kind} {
  set name [plain_name $inst]
  if {$kind eq "row"} {
    return [expr {[is_register $inst] && [regexp {^g_leaf\[\d+\]\.stored\[} $name]}]
  }
  if {$kind eq "index"} {
    return [expr {[is_register $inst] && [regexp {^g_lane\[\d+\]\.u_lane\.leaf_index\[} $name]}]
  }
  return [expr {[is_register $inst] && [regexp {^g_lane\[\d+\]\.u_lane\.leaf\[} $name]}]
}
if {$design eq "esc_engine"} {
  set leaf_feeds [dict create]
  foreach inst [$block getInsts] {
    if {[leaf_register $inst leaf]} {
      set driver [driver_of [$inst findITerm D]]
      if {$driver ne ""} {
        dict set leaf_feeds [$driver getInst] $driver
      }
    }
  }
  set stage {}
  foreach inst [$block getInsts] {
    foreach kind {row index} bus {leaf_row leaf_index} {
      if {[leaf_register $inst $kind]} {
        set driver [$inst findITerm QN]
        set tree [follow $driver]
        add_bit $bus [unit_of $inst] $driver $tree
        if {$kind eq "row"} {
          foreach load [lindex $tree 2] {
            lappend stage [$load getInst]
          }
        }
      }
    }
  }
  dict for {inst driver} $leaf_feeds {
    add_bit leaf_index "select logic" $driver [follow $driver]
  }

  # Walk the select logic from the first stage to the lanes' leaf feeds
  set seen [dict create]
  while {[llength $stage]} {
    set stage [lassign $stage inst]
    if {[dict exists $seen $inst] || [is_register $inst] || [[$inst getMaster] isBlock] || [dict exists $leaf_feeds $inst]} {
      continue
    }
    dict set seen $inst 1
    foreach driver [$inst getITerms] {
      if {![$driver isOutputSignal] || [$driver getNet] eq "NULL"} {
        continue
      }
      set tree [follow $driver]
      add_bit partial_leaves "select logic" $driver $tree
      foreach load [lindex $tree 2] {
        lappend stage [$load getInst]
      }
    }
  }
}

# Describe the pins at one end of a set of bits by unit and kind
proc describe_end {pins} {
  set groups [dict create]
  foreach pin $pins {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      set kind pins
    } elseif {[is_register $inst]} {
      set kind "register pins"
    } else {
      set kind "logic pins"
    }
    dict incr groups "[unit_of $inst] $kind"
  }
  return [join [lmap {group count} $groups {format "%s %d" $group $count}] ", "]
}

# Report and judge each bus of the plan
set measured [dict create]
dict for {bus entry} $plan {
  set planned [dict get $entry layers]
  set lowest [tcl::mathfunc::min {*}[lmap layer $planned {string range $layer 1 end}]]
  puts ""
  puts "Bus $bus: plan '[dict get $entry name]', [dict get $entry hop], on [join $planned { and }], repeaters: [dict get $entry repeaters]"
  puts "  plan's registers: [dict get $entry registers]"
  if {![dict exists $bits $bus]} {
    check "$bus found" 0 "no bit of this bus in the layout"
    continue
  }

  # Sum the bus by hop and as a whole
  set hops [dict create]
  set layer_length [dict create]
  set longest 0.0
  set longest_net ""
  set unmeasured {}
  set repeaters 0
  set most_repeaters 0
  foreach bit [dict get $bits $bus] {
    lassign $bit hop driver nets count loads
    incr repeaters $count
    set most_repeaters [expr {max($most_repeaters, $count)}]
    dict lappend hops $hop $bit
    foreach net $nets {
      if {![dict exists $measured [$net getName]]} {
        dict set measured [$net getName] [measure_net $net]
      }
      lassign [dict get $measured [$net getName]] lengths run
      dict for {level pair} $lengths {
        if {[dict exists $layer_length $level]} {
          set pair [lmap old [dict get $layer_length $level] new $pair {expr {$old + $new}}]
        }
        dict set layer_length $level $pair
      }
      if {$lengths eq "" || $run < 0} {
        lappend unmeasured [$net getName]
        continue
      }
      if {$run > $longest} {
        set longest $run
        set longest_net [$net getName]
      }
    }
  }

  # Report each hop's ends, size and longest run
  dict for {hop members} $hops {
    set drivers {}
    set far {}
    set hop_longest 0.0
    set hop_repeaters 0
    foreach bit $members {
      lassign $bit - driver nets count loads
      lappend drivers $driver
      incr hop_repeaters $count
      foreach load $loads {
        if {[unit_of [$load getInst]] ne [unit_of [$driver getInst]]} {
          lappend far $load
        }
      }
      foreach net $nets {
        lassign [dict get $measured [$net getName]] lengths run
        set hop_longest [expr {max($hop_longest, $run)}]
      }
    }
    if {![llength $far]} {
      set far [concat {*}[lmap bit $members {lindex $bit 4}]]
    }
    set far_units [lsort -unique [lmap load $far {unit_of [$load getInst]}]]
    puts [format "  %s -> %s: %d bits, %d repeaters, longest run %.1f um" \
      $hop [join $far_units {, }] [llength $members] $hop_repeaters $hop_longest]
    puts "    from [describe_end $drivers]; to [describe_end $far]"
  }

  # Report the layers and judge them. The layers below the lowest planned
  # one carry pin access and the cells' own wiring, which the plan keeps for
  # that use without a bound, so they are reported only. Runs on any other
  # layer that the plan does not list fail.
  set total [tcl::mathop::+ 0 {*}[lmap pair [dict values $layer_length] {lindex $pair 0}]]
  set local_length 0
  set off_plan {}
  set jogs {}
  set layer_report {}
  foreach level [lsort -integer [dict keys $layer_length]] {
    lassign [dict get $layer_length $level] length runs
    set name [dict get $layer_names $level]
    lappend layer_report [format "%s %.0f um (%.0f%%)" $name [expr {double($length) / $units}] [expr {100.0 * $length / max(1, $total)}]]
    if {$level < $lowest} {
      set local_length [expr {$local_length + double($length) / $units}]
    } elseif {$name ni $planned && $runs > 0} {
      lappend off_plan [format "%s %.1f um" $name [expr {double($runs) / $units}]]
    } elseif {$name ni $planned && $length > 0} {
      lappend jogs [format "%s %.2f um" $name [expr {double($length) / $units}]]
    }
  }
  puts "  layers: [join $layer_report {, }]"
  puts [format "  below M%d (pin access and local wiring, not judged): %.0f um, %.0f%% of the bus" \
    $lowest $local_length [expr {100.0 * $local_length * $units / max(1, $total)}]]
  if {[llength $jogs]} {
    puts "  jogs off the planned layers (not judged): [join $jogs {, }]"
  }
  puts [format "  %d bits, %d repeaters, at most %d on a bit" [llength [dict get $bits $bus]] $repeaters $most_repeaters]
  check "$bus measured" [expr {[llength $unmeasured] == 0 && $total > 0}] \
    "[llength $unmeasured] nets without a routed wire from one driver to every load [lrange $unmeasured 0 2]"
  check "$bus layers" [expr {[llength $off_plan] == 0}] \
    "[expr {[llength $off_plan] ? [join $off_plan {, }] : {nothing}}] off the planned [join $planned { and }]"
  check "$bus gap" [expr {$longest <= $spacing}] \
    [format "longest unbuffered run %.1f um (%s), spacing %d um" $longest $longest_net $spacing]
}

# Name the buses that the layout has and the plan does not, and print the
# totals
dict for {bus members} $bits {
  if {![dict exists $plan $bus]} {
    check "$bus in plan" 0 "[llength $members] bits found that the plan's table does not list"
  }
}
if {$design eq "powassan_esc"} {
  puts ""
  puts "Connections between units that the plan lists as no bus (reported only):"
  dict for {hop trees} $unlisted {
    set hop_longest 0.0
    foreach tree $trees {
      foreach net [lindex $tree 0] {
        if {![dict exists $measured [$net getName]]} {
          dict set measured [$net getName] [measure_net $net]
        }
        set hop_longest [expr {max($hop_longest, [lindex [dict get $measured [$net getName]] 1])}]
      }
    }
    puts [format "  %s: %d bits, longest run %.1f um" $hop [llength $trees] $hop_longest]
  }
}
finish
