# SLVT share check

# Judge the share on logic cells, the standard cells with a signal pin.
# Taps, fillers and decaps have none: their flavour follows the fill and tap
# lists rather than timing, and the many RVT decaps would hide SLVT logic,
# so they are counted and reported only. Macros are left out, the engines
# at the top being judged at their own level.
set slvt_limit 25.0

# Read the kit's views, the macros' views and the routed layout
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  lappend lefs {*}$::env(CHECK_LEFS)
}
foreach file [concat $lefs [list $::env(CHECK_DEF)]] {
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
puts "Counting [$block getName] from $::env(CHECK_DEF)"

# Sort the standard cells by flavour, with and without a signal pin
set counts [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    dict incr macros [$master getName]
    continue
  }
  set flavour other
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  set kind physical
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set kind logic
      break
    }
  }
  dict incr counts "$kind $flavour"
  dict incr counts "all $flavour"
}

# Report each group's flavours and SLVT share
proc count_of {kind flavour} {
  upvar counts counts
  return [expr {[dict exists $counts "$kind $flavour"] ? [dict get $counts "$kind $flavour"] : 0}]
}
set labels {all "Standard cells" physical "Physical-only cells" logic "Logic cells"}
foreach {kind label} $labels {
  set total 0
  foreach flavour {R L SL other} {
    incr total [count_of $kind $flavour]
  }
  set share [expr {$total > 0 ? 100.0 * [count_of $kind SL] / $total : 0.0}]
  dict set shares $kind [list $total $share]
  puts [format "%-20s %7d: RVT %d, LVT %d, SLVT %d, other %d; SLVT %.2f%%" "$label" $total \
    [count_of $kind R] [count_of $kind L] [count_of $kind SL] [count_of $kind other] $share]
}
puts "Macros left out: [expr {[dict size $macros] ? $macros : {none}}]"

# Judge the logic cells
lassign [dict get $shares logic] total share
set failed 0
if {$total == 0} {
  puts "FAIL slvt: no logic cells found"
  set failed 1
} elseif {[count_of all other] > 0} {
  puts "FAIL slvt: [count_of all other] standard cells of no known flavour"
  set failed 1
} elseif {$share > $slvt_limit} {
  puts [format "FAIL slvt: %d of %d logic cells (%.2f%%) are SLVT, limit %.0f%%" [count_of logic SL] $total $share $slvt_limit]
  set failed 1
} else {
  puts [format "PASS slvt: %d of %d logic cells (%.2f%%) are SLVT, limit %.0f%%" [count_of logic SL] $total $share $slvt_limit]
}
if {$failed} {
  exit 1
}
