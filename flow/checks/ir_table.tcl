# Static IR-drop split table

package require json

set out_dir $::env(IR_OUT)
set top_limit_pct $::env(IR_TOP_PCT)
set engine_limit_pct $::env(IR_ENGINE_PCT)
set total_limit_pct $::env(IR_TOTAL_PCT)

proc fail {message} {
  puts "FAIL ir_split table: $message"
  exit 1
}

# Read each level's worst drops
foreach level {engine top} {
  set file $out_dir/$level.tsv
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set stream [open $file]
  set values($level) [dict create]
  set drops($level) [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] == 2} {
      dict set values($level) {*}$fields
    } elseif {[llength $fields] == 6} {
      lassign $fields rail place drop name x y
      dict set drops($level) $rail $place [list $drop $name $x $y]
    }
  }
  close $stream
}

# Check that both levels ran at one supply
set supply [dict get $values(top) supply_v]
if {abs($supply - [dict get $values(engine) supply_v]) > 1e-6} {
  fail "the engine ran at [dict get $values(engine) supply_v] V and the top at $supply V"
}
set corner [dict get $values(top) corner]
set top_limit [expr {$supply * $top_limit_pct / 100.0}]
set engine_limit [expr {$supply * $engine_limit_pct / 100.0}]
set total_limit [expr {$supply * $total_limit_pct / 100.0}]

# Add the engine's worst inner drop to the top's worst drop at each engine
# position, and take the spine's cells on the top's share alone
set table {}
set faults {}
foreach rail {VDD VSS} {
  if {![dict exists $drops(engine) $rail] || ![dict exists $drops(top) $rail]} {
    fail "no $rail result at one of the levels"
  }
  set engine_drop 0.0
  set engine_at ""
  dict for {place entry} [dict get $drops(engine) $rail] {
    if {[lindex $entry 0] > $engine_drop} {
      set engine_drop [lindex $entry 0]
      set engine_at [lindex $entry 1]
    }
  }
  dict for {place entry} [dict get $drops(top) $rail] {
    set top_drop [lindex $entry 0]
    set share [expr {$place eq "spine" ? 0.0 : $engine_drop}]
    set total [expr {$top_drop + $share}]
    set verdict pass
    if {$top_drop > $top_limit} {
      set verdict fail
      lappend faults "$rail $place top share"
    }
    if {$share > $engine_limit} {
      set verdict fail
      lappend faults "$rail $place engine share"
    }
    if {$total > $total_limit} {
      set verdict fail
      lappend faults "$rail $place total"
    }
    lappend table [list $rail $place $top_drop $share $total $verdict [lindex $entry 1]]
  }
  lappend engine_worst $rail $engine_drop $engine_at
}

# Write the table
set lines {}
lappend lines [format "Static IR-drop split at %s, supply %.3f V" $corner $supply]
lappend lines [format "Engine power: %.2f mW in the engine's own analysis, %.2f mW on each engine at the top" \
  [dict get $values(engine) power_mw] [dict get $values(top) engine_mw]]
lappend lines [format "Limits: top %.2f%% (%.2f mV), engine %.2f%% (%.2f mV), total %.2f%% (%.2f mV)" \
  $top_limit_pct [expr {$top_limit * 1e3}] $engine_limit_pct [expr {$engine_limit * 1e3}] \
  $total_limit_pct [expr {$total_limit * 1e3}]]
lappend lines ""
set header [format "%-4s  %-6s  %15s  %15s  %15s  %-7s" rail place "top mV (%)" "engine mV (%)" "total mV (%)" verdict]
lappend lines $header
lappend lines [string repeat - [string length $header]]
foreach row $table {
  lassign $row rail place top_drop share total verdict
  set cells {}
  foreach value [list $top_drop $share $total] {
    lappend cells [format "%6.2f (%5.3f)" [expr {$value * 1e3}] [expr {100.0 * $value / $supply}]]
  }
  lappend lines [format "%-4s  %-6s  %15s  %15s  %15s  %-7s" $rail $place {*}$cells $verdict]
}
lappend lines ""
foreach {rail drop name} $engine_worst {
  lappend lines [format "Engine %s: worst inner drop %.2f mV (%.3f%%) at %s" $rail [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $name]
}
foreach row $table {
  lassign $row rail place top_drop share total verdict name
  if {$place eq "spine"} {
    lappend lines [format "Spine %s: worst top drop %.2f mV at %s" $rail [expr {$top_drop * 1e3}] $name]
  }
}
# Set the sign-off ir figures of the engine beside its own
set report $::env(IR_SIGNOFF_REPORT)
set items {}
if {[file readable $report]} {
  set stream [open $report]
  set signoff [json::json2dict [read $stream]]
  close $stream
  if {[dict exists $signoff checks ir items]} {
    set items [dict get $signoff checks ir items]
  }
}
foreach item $items {
  lappend lines "Sign-off ir, engine [dict get $item name]: [dict get $item text] ([dict get $item status])"
}
if {[llength $items] == 0} {
  lappend lines "Sign-off ir: no engine figures in $report"
} else {
  lappend lines "Sign-off ir report: $report"
}

set stream [open $out_dir/ir_split.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "Wrote $out_dir/ir_split.txt"

if {[llength $faults] > 0} {
  fail "[llength $faults] shares over their limits: [join [lrange $faults 0 5] {, }]"
}
puts "PASS ir_split: every share within its limit"
