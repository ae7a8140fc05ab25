# Buffers on the ring hops

# Read the routed top
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(CHECK_ENGINE_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Follow a pin's net through buffers and inverters, toward the driver or
# toward the loads, and return the buffer cells passed. The repairs name
# their cells by kind (hold, load_slew, rebuffer), which sorts them.
proc hop_buffers {iterm direction} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      if {($direction eq "back" && [$other isOutputSignal]) || ($direction eq "forward" && [$other isInputSignal])} {
        lappend cells "[$inst getName] $master"
        foreach pin [$inst getITerms] {
          if {($direction eq "back" && [$pin isInputSignal]) || ($direction eq "forward" && [$pin isOutputSignal])} {
            set iterm $pin
            set next [$pin getNet]
          }
        }
        break
      }
    }
    set net $next
  }
  return $cells
}

# Count each hop's buffers: into each engine's ring inputs, and out of the
# last engine's ring outputs into the north band
set order {u_south u_p0w u_p0e u_p1w u_p1e u_p2w u_p2e u_p3w u_p3e u_north}
set total 0
set holds [dict create total 0]
for {set index 1} {$index < [llength $order]} {incr index} {
  set from [lindex $order [expr {$index - 1}]]
  set to [lindex $order $index]
  if {$to eq "u_north"} {
    set inst [$block findInst $from]
    set pattern {^ring_out_}
    set direction forward
  } else {
    set inst [$block findInst $to]
    set pattern {^ring_in_}
    set direction back
  }
  if {$inst eq "NULL"} {
    puts "FAIL ring hops: no instance for the hop $from to $to"
    exit 1
  }
  set pins 0
  set buffers 0
  set longest 0
  set kinds [dict create hold 0 slew 0 timing 0 netlist 0]
  foreach iterm [$inst getITerms] {
    if {![regexp $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    set cells [hop_buffers $iterm $direction]
    incr buffers [llength $cells]
    set longest [expr {max($longest, [llength $cells])}]
    foreach cell $cells {
      set name [regsub {^.*/} [lindex $cell 0] {}]
      if {[string match hold* $name]} {
        dict incr kinds hold
      } elseif {[regexp {^(load_slew|max_length|max_cap)} $name]} {
        dict incr kinds slew
      } elseif {[regexp {^(rebuffer|split|buffer)} $name]} {
        dict incr kinds timing
      } else {
        dict incr kinds netlist
      }
    }
  }
  if {$pins == 0} {
    puts "FAIL ring hops: no ring pins for the hop $from to $to"
    exit 1
  }
  incr total $buffers
  puts [format "Ring hop %s to %s: %d pins, %d buffers, at most %d on one pin; hold repair %d, slew repair %d, timing repair %d, netlist %d" \
    $from $to $pins $buffers $longest [dict get $kinds hold] [dict get $kinds slew] [dict get $kinds timing] [dict get $kinds netlist]]
  dict incr holds total [dict get $kinds hold]
}
puts "Ring hops: $total buffers in all, [dict get $holds total] of them from hold repair"
