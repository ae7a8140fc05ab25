# Static IR-drop split

set level $::env(IR_LEVEL)
set platform $::env(PLATFORM_DIR)
set corner $::env(IR_CORNER)
set out_dir $::env(IR_OUT)
set rails {VDD VSS}
file mkdir $out_dir

proc fail {message} {
  puts "FAIL ir_split $::level: $message"
  exit 1
}

proc require {args} {
  foreach file $args {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
}

if {$level ni {engine top}} {
  fail "IR_LEVEL must be engine or top"
}
file delete -force $out_dir/$level.tsv

# Take the SRAMs and the power that the analysis adds to each
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]

# Collect the kit's views at the chosen corner
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "no single $family $vt Liberty file at corner $corner in $platform/lib/NLDM"
    }
    lappend cell_libs [lindex $found 0]
  }
}
require $tech_lef {*}$cell_lefs {*}$cell_libs

# Collect the level's own views
if {$level eq "engine"} {
  set design_def $::env(IR_ENGINE_DEF)
  set design_sdc $::env(IR_ENGINE_SDC)
  set design_spef $::env(IR_ENGINE_SPEF)
  set macro_lefs {}
  set macro_libs {}
  foreach name [dict keys $macro_mw] {
    lappend macro_lefs $platform/lef/$name.lef
    lappend macro_libs $platform/lib/NLDM/$name.lib
  }
  set rc_script $platform/setRC.tcl
  require $design_def $design_sdc $design_spef $rc_script {*}$macro_lefs {*}$macro_libs
} else {
  set design_def $::env(IR_TOP_DEF)
  set design_sdc $::env(IR_TOP_SDC)
  set design_spef $::env(IR_TOP_SPEF)
  set engine_lef $::env(IR_ENGINE_LEF)
  set engine_lib $::env(IR_ENGINE_LIB)
  set engine_summary $::env(IR_ENGINE_SUMMARY)
  set sources_file $::env(IR_SOURCES)
  set rc_script $::env(IR_PARASITICS)
  set source_size $::env(IR_SOURCE_SIZE)
  require $design_def $design_sdc $design_spef $engine_lef $engine_lib $engine_summary $sources_file $rc_script
  set macro_lefs {}
  set macro_libs [list $engine_lib]
}

# Strip the engine's abstract to its M5 supply pins
# The abstract also lists the ends of the engine's M1 and M2 rails as supply
# pins. Nothing at the top joins them, and the analysis would load them with
# a share of the engine's current over a made-up link, which reads as a false
# drop of some 40 mV at the engine's edge.
if {$level eq "top"} {
  set stream [open $engine_lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set in_supply 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
      set in_supply 1
    } elseif {$in_supply && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set in_supply 0
      set skip 0
    } elseif {$in_supply && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer ne "M5"}]
    } elseif {$in_supply && [regexp {^\s*END\s*$} $line]} {
      set skip 0
    }
    if {$skip} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set stripped_lef $out_dir/esc_engine_m5_supply.lef
  set stream [open $stripped_lef w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  puts "Engine abstract: $dropped lines of M1 and M2 supply pins left out in $stripped_lef"
  lappend macro_lefs $stripped_lef
}

# Read the layout, timing views and parasitics
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file [concat $cell_libs $macro_libs] {
  read_liberty $file
}
read_def $design_def
read_sdc $design_sdc
read_spef $design_spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the supply from the cells' Liberty at this corner
set reference_lib [lindex [get_libs asap7sc7p5t_INVBUF_RVT_*] 0]
set supply [format %.4f [[$reference_lib default_operating_conditions] voltage]]
puts [format "Supply: %.3f V at corner %s (%s)" $supply $corner [get_full_name $reference_lib]]

# Set the layers' resistance
source $rc_script

# Set the SRAMs' power as their Liberty power plus the analysis figure
set scene [sta::cmd_scene]
set total_w [lindex [sta::design_power $scene] 3]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set name [$inst getName]
    set liberty_w [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    set added_w [expr {[dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst $name -power [expr {$liberty_w + $added_w}]
    set total_w [expr {$total_w + $added_w}]
  }
}

# Load each engine with the engine's own total power
# The engine's timing view carries no power, so its share is added here.
if {$level eq "top"} {
  set stream [open $engine_summary]
  set summary [read $stream]
  close $stream
  if {![regexp -line {^power_mw\t([0-9.eE+-]+)$} $summary -> engine_mw]} {
    fail "no power_mw line in $engine_summary"
  }
  if {[info exists ::env(IR_ENGINE_MW)] && $::env(IR_ENGINE_MW) ne ""} {
    set engine_mw $::env(IR_ENGINE_MW)
    if {![string is double -strict $engine_mw] || $engine_mw <= 0} {
      fail "IR_ENGINE_MW must be a power in mW, not $engine_mw"
    }
    puts "Engine power: $engine_mw mW as given"
  } else {
    puts "Engine power: $engine_mw mW from $engine_summary"
  }
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "esc_engine"} {
      lappend engines [$inst getName]
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$engine_mw * 1e-3}]
      set total_w [expr {$total_w + $engine_mw * 1e-3}]
    }
  }
  if {[llength $engines] == 0} {
    fail "no esc_engine instance in $design_def"
  }
}
puts [format "Power: %.3f mW in %s" [expr {$total_w * 1e3}] [$block getName]]

# Feed the engine at its M5 pins alone, as ideal sources
# The block's rails also end in small M1 and M2 pins at its edge, which
# would otherwise hold the rail ends at the ideal supply.
if {$level eq "engine"} {
  foreach rail $rails {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
      fail "no net $rail in $design_def"
    }
    set kept 0
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        set boxes {}
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $pin
        if {[llength $boxes] > 0} {
          set new_pin [odb::dbBPin_create $term]
          foreach box $boxes {
            odb::dbBox_create $new_pin {*}$box
          }
          $new_pin setPlacementStatus FIRM
          incr kept [llength $boxes]
        }
      }
    }
    if {$kept == 0} {
      fail "net $rail has no M5 pin"
    }
    puts "Sources on $rail: $kept M5 pin shapes"
  }
}

# Write the feed points of each rail as voltage sources
# A point becomes a square of the given size centred on it. Each must lie on
# a wire of its net on its layer, or the solver would take the nearest node
# of the top layer without a word.
if {$level eq "top"} {
  set stream [open $sources_file]
  set sources [read $stream]
  close $stream
  foreach rail $rails {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
      fail "no net $rail in $design_def"
    }
    if {![regexp "sources\\.$rail = (\\\[\[^\n\]*)" $sources -> points]} {
      fail "no sources.$rail in $sources_file"
    }
    set wires [dict create]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict lappend wires [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    set level_voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
    set vsrc $out_dir/top_$rail.vsrc
    set stream [open $vsrc w]
    set count 0
    set astray {}
    foreach {match layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $points] {
      incr count
      set x_dbu [expr {round($x * $dbu)}]
      set y_dbu [expr {round($y * $dbu)}]
      set on 0
      if {[dict exists $wires $layer]} {
        foreach box [dict get $wires $layer] {
          lassign $box x1 y1 x2 y2
          if {$x_dbu >= $x1 && $x_dbu <= $x2 && $y_dbu >= $y1 && $y_dbu <= $y2} {
            set on 1
            break
          }
        }
      }
      if {!$on} {
        lappend astray "$layer $x $y"
      }
      puts $stream "$x, $y, $source_size, $level_voltage"
    }
    close $stream
    if {$count == 0} {
      fail "sources.$rail in $sources_file has no point"
    }
    if {[llength $astray] > 0} {
      fail "[llength $astray] of $count feed points of $rail lie on no $rail wire of their layer, first [lrange $astray 0 2]"
    }
    puts "Sources on $rail: $count feed points of $source_size um on its wires"
  }
}

# Solve each rail and keep the worst drop at each place
set results [open $out_dir/$level.tsv w]
puts $results "supply_v\t$supply"
puts $results "corner\t$corner"
puts $results [format "power_mw\t%.4f" [expr {$total_w * 1e3}]]
if {$level eq "top"} {
  puts $results "engine_mw\t$engine_mw"
}
foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
}
foreach rail $rails {
  set voltage_file $out_dir/${level}_$rail.voltage.csv
  set error_file $out_dir/${level}_$rail.errors.txt
  file delete -force $voltage_file $error_file
  set start [clock milliseconds]
  set options [list -net $rail -voltage_file $voltage_file -error_file $error_file]
  if {$level eq "top"} {
    lappend options -vsrc $out_dir/top_$rail.vsrc
  }
  if {[catch {analyze_power_grid {*}$options} message]} {
    fail "analysis of $rail: $message"
  }
  if {[file exists $error_file] && [file size $error_file] > 0} {
    fail "the connectivity check of $rail found faults, listed in $error_file"
  }
  if {![file exists $voltage_file]} {
    fail "analysis of $rail wrote no $voltage_file"
  }
  puts [format "Solved %s in %.1f s" $rail [expr {([clock milliseconds] - $start) / 1000.0}]]

  # Sort each pin into its place: engine instances by name at the top,
  # SRAMs and other cells in the engine
  # A block or SRAM has one row, its worst node, at a point of reference
  # that is no node, so its place is not written.
  set worst [dict create]
  set stream [open $voltage_file]
  gets $stream
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      continue
    }
    set name [string map {\\ {}} [lindex $fields 0]]
    set voltage [lindex $fields 5]
    if {![string is double -strict $voltage]} {
      fail "unreadable voltage in $voltage_file: $line"
    }
    if {$voltage < -1e-6 || $voltage > $supply + 1e-6} {
      fail "$rail solution leaves 0 to $supply V at $line"
    }
    incr rows
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [lindex $fields 0]]
    }
    set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
    if {$level eq "top"} {
      set place [expr {$master eq "esc_engine" ? $name : "spine"}]
    } else {
      set place [expr {[dict exists $macro_mw $master] ? "srams" : "cells"}]
    }
    if {![dict exists $worst $place] || $drop > [lindex [dict get $worst $place] 0]} {
      set x [lindex $fields 3]
      set y [lindex $fields 4]
      if {$master eq "esc_engine" || [dict exists $macro_mw $master]} {
        set x -
        set y -
      }
      dict set worst $place [list $drop $name $x $y]
    }
  }
  close $stream
  if {$rows == 0} {
    fail "no pin voltage in $voltage_file"
  }
  if {$level eq "top"} {
    foreach engine $engines {
      if {![dict exists $worst $engine]} {
        fail "no voltage for $engine on $rail"
      }
    }
  }

  # Write and show the worst drop at each place
  foreach place [lsort [dict keys $worst]] {
    lassign [dict get $worst $place] drop name x y
    puts $results [format "%s\t%s\t%.6f\t%s\t%s\t%s" $rail $place $drop $name $x $y]
    set where [expr {$x eq "-" ? $name : "$name ($x, $y)"}]
    puts [format "%s %-8s worst drop %7.3f mV (%.3f%%) at %s" \
      $rail $place [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $where]
  }
}
close $results
puts "Wrote $out_dir/$level.tsv"
