# Flat timing of the top

set started [clock milliseconds]
set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set model $::env(FLAT_MODEL)
set engines $::env(FLAT_ENGINES)
set limit $::env(FLAT_UNANNOTATED_LIMIT)

# Stop the run with a reason
proc fail {reason} {
  puts "Flat timing failed: $reason"
  exit 1
}

# Check the settings and the inputs
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  fail "corner $corner is none of slow, fast and typical"
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
if {$model ni {netlist lib}} {
  fail "engine model $model is neither netlist nor lib"
}
set process [dict get {slow SS fast FF typical TT} $corner]
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
if {$model eq "netlist"} {
  lappend inputs $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_ENGINE_SPEF)
} else {
  lappend inputs $::env(FLAT_ENGINE_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
puts "Flat timing at $corner in $mode mode, engines as $model"
foreach file $inputs {
  puts "  input $file"
}

# Read one corner's cells of every flavour, then the SRAMs
# The SRAMs come after the cells because their Liberty is in ns, and the
# first library read sets the time unit of the constraints.
foreach flavour {R L SL} {
  foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $family _] kind date
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}VT_${process}_nldm_${date}.lib*]
    if {[llength $lib] != 1} {
      fail "no single $kind ${flavour}VT $process library in $platform"
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Read the engine as its routed netlist or as its timing view
if {$model eq "netlist"} {
  read_verilog $::env(FLAT_ENGINE_NETLIST)
} else {
  read_liberty $::env(FLAT_ENGINE_LIB)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier powassan_esc

# Count the drivers left without parasitics. Drivers with no load need none,
# so only the others are returned, along with the partly annotated ones.
proc check_annotation {stage {detail 1}} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set none 0
  set partial 0
  set loaded {}
  set section none
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated} $line -> none]} {
      set section none
    } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
      set section partial
    } elseif {$detail && [string match " *" $line]} {
      set name [string trim $line]
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$section eq "partial" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend loaded $name
      }
    }
  }
  puts "Annotation after $stage: $none drivers without parasitics, $partial partly annotated"
  return $loaded
}

# Read the top's parasitics, then each engine's under its instance
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  fail "cannot read the top's SPEF: $message"
}
check_annotation "the top's SPEF" 0
if {$model eq "netlist"} {
  foreach engine $engines {
    if {[catch {read_spef -path $engine $::env(FLAT_ENGINE_SPEF)} message]} {
      fail "cannot read the engine's SPEF for $engine: $message"
    }
  }
}
set loaded [check_annotation "every SPEF"]
# Apply the timer settings that the make rules give
if {[info exists ::env(TIMER_SETTINGS)]} {
  eval $::env(TIMER_SETTINGS)
}

puts "Loaded drivers without full parasitics: [llength $loaded]"
foreach pin [lrange $loaded 0 19] {
  puts "  $pin"
}
if {[llength $loaded] > $limit} {
  fail "[llength $loaded] loaded drivers lack parasitics, more than $limit"
}

# Check that the instance list names every engine
set placed [lsort [lmap cell [get_cells * -filter "ref_name == esc_engine"] { get_full_name $cell }]]
if {$placed ne [lsort $engines]} {
  fail "the top holds the engines {$placed}, not {$engines}"
}
puts "Design: [llength [get_cells -hierarchical *]] instances, engines $engines"

# Read one mode's constraints with the clock tree propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Count the port budgets from the mean clock arrival at the top's own
# registers, as the sign-off and the views' timing do, where the engines are
# blocks: read the constraints again with a reference register of the top
# nearest that mean. With the engines' 48,000 registers in the mean, the
# reference was an engine register, whose clock path shares only the trunk
# with the port registers, and south_ready read 37 ps less setup slack at
# SS than on the views (run top-f7).
if {$model eq "netlist"} {
  set reference {}
  foreach clock {clk ring_clk} {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
      fail "no single corner of $clock arrivals"
    }
    set total 0.0
    set own {}
    dict for {pin time} [lindex $found 1] {
      set name [get_full_name $pin]
      set total [expr {$total + $time}]
      if {![regexp {^u_p[0-3][we]/} $name]} {
        dict set own $name $time
      }
    }
    if {[dict size $own] == 0} {
      fail "no register of the top's own on $clock"
    }
    set all_mean [expr {$total / [dict size [lindex $found 1]]}]
    set own_mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
    set nearest ""
    dict for {name time} $own {
      if {$nearest eq "" || abs($time - $own_mean) < abs([dict get $own $nearest] - $own_mean)} {
        set nearest $name
      }
    }
    dict set reference $clock $nearest
    puts [format "Port budgets of %s from the mean at the top's %d registers, %.1f ps (every register's %.1f ps), by %s" \
      $clock [dict size $own] $own_mean $all_mean $nearest]
  }
  set ::PORT_REFERENCE $reference
  read_sdc $::env(FLAT_SDC)
}

# Check that the SRAM derate of the constraints found its cells
set srams [get_lib_cells -quiet {*/fakeram7_64x28 */fakeram7_64x256}]
if {[llength $srams] != 2} {
  fail "the SRAM derate matches [llength $srams] library cells, not 2"
}
puts "SRAM instances with the 10% derate: [llength [get_cells -quiet -hierarchical * -filter {ref_name =~ fakeram7_64x*}]]"

# Show where the port budgets start
foreach clock {clk ring_clk} {
  puts [format "Mean clock arrival of %s: %.1f ps" $clock [mean_clock_arrival $clock]]
}

# Collect the engines' data ports, through which every boundary path runs
set boundary {}
foreach engine $engines {
  foreach pin [get_pins $engine/*] {
    if {[get_name $pin] ni {clk ring_clk}} {
      lappend boundary $pin
    }
  }
}
puts "Boundary pins: [llength $boundary]"

# Keep each endpoint's worst path of a set of path ends
proc worst_by_endpoint {ends} {
  set worst {}
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $end]
    }
  }
  return [lsort -real -index 0 [dict values $worst]]
}

# Report the figures, ten worst paths and worst path of one scope
proc report_scope {side check scope filters} {
  global model corner mode rows

  # Gather the ten worst endpoints and every violating one
  set worst {}
  set violators {}
  foreach filter $filters {
    lappend worst {*}[find_timing_paths -path_delay $side {*}$filter -group_path_count 10 -endpoint_path_count 1]
    lappend violators {*}[find_timing_paths -path_delay $side {*}$filter -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  }
  set worst [lrange [worst_by_endpoint $worst] 0 9]
  set violators [worst_by_endpoint $violators]
  puts ""
  puts "== [string totitle $check], $scope"
  if {![llength $worst]} {
    puts "No constrained paths."
    puts $rows [join [list $model $corner $mode $check $scope - - 0 -] \t]
    return
  }

  # Sum the violations
  set tns 0.0
  foreach item $violators {
    set tns [expr {$tns + [lindex $item 0]}]
  }
  set wns [lindex $worst 0 0]
  set endpoint [get_full_name [get_property [lindex $worst 0 1] endpoint]]
  puts [format "%s, %s: worst slack %.1f ps, TNS %.1f ps, %d violating endpoints" \
    [string totitle $check] $scope $wns $tns [llength $violators]]
  puts $rows [join [list $model $corner $mode $check $scope [format %.1f $wns] [format %.1f $tns] [llength $violators] $endpoint] \t]

  # List the ten worst endpoints
  puts [format "%9s %9s %9s  %s" Required Arrival Slack "Endpoint <- startpoint"]
  foreach item $worst {
    set end [lindex $item 1]
    puts [format "%9.1f %9.1f %9.1f  %s <- %s" [get_property $end required] [get_property $end arrival] \
      [lindex $item 0] [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }

  # Print the worst path in full
  set end [lindex $worst 0 1]
  set start [get_property $end startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]]} {
    set from [list -from [get_ports [get_full_name $start]]]
  } else {
    set from [list -through $start]
  }
  set through {}
  if {$scope eq "boundary"} {
    set through [list -through $::boundary]
  }
  report_checks -path_delay $side {*}$from {*}$through -to [get_property $end endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Report setup away from the fast corner, and hold at every corner
set rows [open $::env(FLAT_ROWS) w]
set checks {}
if {$corner ne "fast"} {
  lappend checks max setup
}
lappend checks min hold
foreach {side check} $checks {

  # Check the whole design against the timer's own totals
  set wns [worst_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    fail "the worst $check slack cannot be read ($wns)"
  }
  puts ""
  puts [format "Timer's totals for %s: worst slack %.1f ps, TNS %.1f ps, %d violating endpoints" \
    $check $wns [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  report_scope $side $check all {{}}

  # Report the paths across the engines' ports
  report_scope $side $check boundary [list [list -through $boundary]]

  # Report the paths that stay within one engine, each engine and all of them
  # A path that left an engine and came back would count here too, but every
  # engine port is registered on both sides, so none does.
  if {$model eq "netlist"} {
    set filters {}
    foreach engine $engines {
      set cells [get_cells $engine/*]
      set filter [list -from $cells -to $cells]
      set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1]
      set item [lindex [worst_by_endpoint $ends] 0]
      puts [format "Within %s, %s: worst slack %.1f ps at %s" $engine $check [lindex $item 0] \
        [get_full_name [get_property [lindex $item 1] endpoint]]]
      lappend filters $filter
    }
    report_scope $side $check inside $filters
  }
}
close $rows

# Report the run time and peak memory
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
puts ""
puts [format "Flat timing done in %.0f s, peak memory %.1f GB" \
  [expr {([clock milliseconds] - $started) / 1000.0}] [expr {$peak / 1048576.0}]]
