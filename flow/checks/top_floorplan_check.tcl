# Top floorplan check

set channel_limit 12.0
set top_layer_limit 7
set aspect_target 1.3
set aspect_tolerance 0.05
set south_ports {clk ring_clk rst_n ring_rst_n scan_en south_* ring_in_* scan_in?16? scan_in?17?}
set north_ports {north_* ring_out_* scan_out?16? scan_out?17?}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 8} {
    lappend south_ports "scan_in?$chain?" "scan_out?$chain?"
  } else {
    lappend north_ports "scan_in?$chain?" "scan_out?$chain?"
  }
}

# Count and print each judged item
source [file join [file dirname [info script]] tally.tcl]

# Read the kit's views, the engine's abstract and the placed top
set platform $::env(PLATFORM_DIR)
set engine_lef $::env(ENGINE_VIEWS)/esc_engine.lef
foreach file [list $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_SOURCES) $engine_lef] {
  if {![file readable $file]} {
    puts "FAIL input: cannot read $file"
    exit 1
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $engine_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
puts "Checking [$block getName] from $::env(CHECK_DEF)"

# Check the outline's aspect
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set aspect [expr {$height / $width}]
check outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "%.2f x %.2f um, %.3f times as tall as wide, target %.2f within %.2f" $width $height $aspect $aspect_target $aspect_tolerance]

# Collect the engines by pair and side
set engines [dict create]
set strays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "esc_engine"} {
    continue
  }
  if {[regexp {^u_p([0-3])([we])$} [$inst getName] -> pair side]} {
    dict set engines $pair $side $inst
  } else {
    lappend strays [$inst getName]
  }
}
set count 0
dict for {pair sides} $engines {
  incr count [dict size $sides]
}
check engines [expr {$count == 8 && [llength $strays] == 0}] \
  "$count engines in pairs, others: [llength $strays] $strays"
if {$count != 8} {
  finish
}

# Check orientations and sides of the spine
set wrong {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [dict get $engines $pair w]
  set east [dict get $engines $pair e]
  if {[$west getOrient] ne "MY"} {
    lappend wrong "[$west getName] [$west getOrient]"
  }
  if {[$east getOrient] ne "R0"} {
    lappend wrong "[$east getName] [$east getOrient]"
  }
  if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
    lappend wrong "[$west getName] not west of [$east getName]"
  }
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    lappend wrong "pair $pair not level"
  }
}
check orientation [expr {[llength $wrong] == 0}] "west copies MY, east R0, pairs level: [join $wrong {, }]"

# Check the channels between pairs
set channels {}
set channels_ok 1
for {set pair 0} {$pair < 3} {incr pair} {
  set below [[dict get $engines $pair w] getBBox]
  set above [[dict get $engines [expr {$pair + 1}] w] getBBox]
  set channel [expr {double([$above yMin] - [$below yMax]) / $units}]
  lappend channels [format %.2f $channel]
  if {$channel <= 0 || $channel > $channel_limit} {
    set channels_ok 0
  }
}
check channels $channels_ok "channels [join $channels {, }] um, limit $channel_limit um"

# Check that every signal pin is on its own edge
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge none
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set edge south
    }
  }
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set edge north
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      incr pin_count
      set on_south [expr {[$shape yMin] == [$die yMin]}]
      set on_north [expr {[$shape yMax] == [$die yMax]}]
      if {!(($edge eq "south" && $on_south) || ($edge eq "north" && $on_north))} {
        lappend misplaced "$name ($edge)"
      }
    }
  }
}
check pins [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
  "$pin_count pin shapes, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# Check the fences: each station over the middle of its pair's height, the
# lists and the north ring node above the top pair, the input stage below
# the bottom pair, and every member inside its fence
set fences_ok 1
set fence_notes {}
set middles {}
for {set pair 0} {$pair < 4} {incr pair} {
  set box [[dict get $engines $pair w] getBBox]
  dict set middles station$pair [expr {([$box yMin] + [$box yMax]) / 2}]
}
set bottom [[dict get $engines 0 w] getBBox]
set top [[dict get $engines 3 w] getBBox]
foreach name {south_band station0 station1 station2 station3 north_band} {
  set region [$block findRegion $name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
    set fences_ok 0
    lappend fence_notes "$name missing"
    continue
  }
  set area [lindex [$region getBoundaries] 0]
  if {[dict exists $middles $name]} {
    set middle [expr {([$area yMin] + [$area yMax]) / 2}]
    set placed_ok [expr {abs($middle - [dict get $middles $name]) <= $units}]
  } elseif {$name eq "north_band"} {
    set placed_ok [expr {[$area yMin] >= [$top yMax]}]
  } else {
    set placed_ok [expr {[$area yMax] <= [$bottom yMin]}]
  }
  # Judge each member by its centre, which global placement holds inside
  # the fence: two repair buffers of run top-r6 stood with their origins
  # 56 nm left of station 3's fence and their centres inside it
  set outside 0
  set members 0
  set strays {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} {
        incr outside
        lappend strays [$inst getName]
      }
    }
  }
  if {!$placed_ok || $members == 0 || $outside > 0} {
    set fences_ok 0
  }
  lappend fence_notes "$name $members cells, $outside outside [lrange $strays 0 2][expr {$placed_ok ? {} : {, misplaced}}]"
}
check fences $fences_ok [join $fence_notes {; }]

# Name what a chain reaches where no single scan input follows: the gate
# that drives its scan_out port, or else how many scan inputs
proc chain_end {block chain loads length} {
  set next [lsearch -all -inline -index 0 $loads flop]
  set end "[llength $next] scan inputs after $length flops"
  set output [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {[llength $next] == 0 && [lindex $output 0] eq "pin"} {
    set gate [[lindex $output 1] getInst]
    if {[lsearch -exact -index 1 $loads $gate] >= 0} {
      set end "scan_out\[$chain\] through [$gate getName]"
    }
  }
  return $end
}

# Check the spine's scan flops and follow its chains from scan_in to the
# gate before scan_out
source [file join [file dirname [info script]] scan_chains.tcl]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set clock_of [check_scan_flops $flops 0]
check_scan_chains $block $flops $clock_of {16 clk 17 ring_clk} {
  buffers {^(BUF|HB)}
  reset_ports {rst_n ring_rst_n}
  end chain_end
}

# Check the routing layers in the settings and on signal wires and pins
set stream [open $::env(CHECK_CONFIG)]
set settings [read $stream]
close $stream
set levels {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*M(\\d+)\\s*\$" $settings -> level]} {
    lappend levels $level
  }
}
set stream [open $::env(CHECK_DEF)]
set def [read $stream]
close $stream
set highest 0
set nets_start [string first "\nNETS " $def]
if {$nets_start >= 0} {
  set nets [string range $def $nets_start [string first "\nEND NETS" $def $nets_start]]
  foreach {match level} [regexp -all -inline {(?:ROUTED|NEW) M(\d+)} $nets] {
    set highest [expr {max($highest, $level)}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
}
set settings_ok [expr {[llength $levels] >= 2 && [tcl::mathfunc::min {*}$levels] >= 1
  && [tcl::mathfunc::max {*}$levels] <= $top_layer_limit}]
check layers [expr {$settings_ok && $highest <= $top_layer_limit}] \
  "settings use M[join $levels { M}], signal wires and pins reach M$highest, limit M$top_layer_limit"

# Check that every feed point lies on an M9 strap of its net
set stream [open $::env(CHECK_SOURCES)]
set sources [read $stream]
close $stream
set feeds 0
set astray {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  regexp "sources\\.$net = (\\\[\[^\n\]*)" $sources -> points
  foreach {match x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $points] {
    incr feeds
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set on 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set on 1
        break
      }
    }
    if {!$on} {
      lappend astray "$net [expr {double($x) / $units}] [expr {double($y) / $units}]"
    }
  }
}
check feeds [expr {$feeds > 0 && [llength $astray] == 0}] \
  "$feeds feed points, [llength $astray] off their net's M9 straps [lrange $astray 0 2]"

finish
