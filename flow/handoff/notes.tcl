# Hand-off notes

set dir $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# Return the lines of a log that match a pattern, failing on a missing log
proc matching {file pattern} {
    if {![file readable $file]} {
        puts "handoff_notes: missing log $file"
        exit 1
    }
    set channel [open $file]
    set lines [lsearch -all -inline -regexp [split [read $channel] \n] $pattern]
    close $channel
    return $lines
}

# Count the lines in which two files differ
proc differing {first second} {
    set one [open $first]
    set two [open $second]
    set count 0
    while {[gets $one line] >= 0} {
        if {[gets $two other] < 0 || $line ne $other} {
            incr count
        }
    }
    while {[gets $two other] >= 0} {
        incr count
    }
    close $one
    close $two
    return $count
}

# Write a list of log lines as a literal block
proc block {channel lines} {
    puts $channel "::\n"
    foreach line $lines {
        puts $channel "    $line"
    }
    puts $channel ""
}

foreach level {esc_engine powassan_esc} {
    set run [expr {$level eq "esc_engine" ? $::env(HANDOFF_ENGINE_RUN) : $::env(HANDOFF_TOP_RUN)}]
    set odb [expr {$level eq "esc_engine" ? $::env(HANDOFF_ENGINE_ODB) : $::env(HANDOFF_TOP_ODB)}]
    set folder $dir/$level
    set notes [open $folder/notes.rst w]
    set title "$level hand-off"
    puts $notes "$title\n[string repeat = [string length $title]]\n"
    puts $notes "These views were written by ``make handoff`` from the final layout"
    puts $notes "database of run $run (``[file tail $odb]``), one timing session a corner."
    if {$level eq "esc_engine"} {
        puts $notes "The Liberty views were timed under the flow's own constraints, in which"
        puts $notes "``scan_en`` is free, so they hold the functional and the scan arcs."
    } else {
        puts $notes "The Liberty views were timed under the scan-shift constraints, which"
        puts $notes "leave every port timed, so they hold the scan ports' arcs too."
    }
    puts $notes "The SDC files are named by mode and corner."
    puts $notes ""

    # List the files
    puts $notes ".. list-table::\n   :header-rows: 1\n"
    puts $notes "   * - File\n     - Bytes"
    foreach file [lsort [glob -nocomplain -directory $folder -tails $level*]] {
        puts $notes "   * - ``$file``\n     - [file size $folder/$file]"
    }
    puts $notes ""

    # Give the clock arrivals that the port delays count from
    puts $notes "Clock arrival\n-------------\n"
    puts $notes "The flow's constraints count each port budget from the clock pin of"
    puts $notes "one register near the mean clock arrival at the block's registers, and"
    puts $notes "each SDC names the same register with ``-reference_pin``. The SDC of a"
    puts $notes "corner names the register chosen in that corner. The arrivals measured"
    puts $notes "on the layout are:\n"
    set arrivals {}
    foreach corner {slow typical fast} {
        lappend arrivals {*}[matching $work/$level/sdc_func_$corner.log {^(Mean arrival|Reference of)}]
    }
    block $notes $arrivals

    # Copy the checks' verdicts
    puts $notes "Checks\n------\n"
    puts $notes "``make handoff_check`` read the views back. The abstract's pins were"
    puts $notes "held to the GDS pin shapes within the tolerance that the log gives, the"
    puts $notes "top's also to the pin table, and to the Liberty views and the netlist by"
    puts $notes "name and direction:\n"
    set lines [matching $work/pins_$level.log {^(PASS|FAIL|Edge|Signal|Supply|Pin table|Liberty|Netlist|GDS cells)}]
    block $notes [lmap line $lines { regsub -all {/\S*/} $line "" }]
    puts $notes "Each SDC was read alone, written back and compared with the flow's own"
    puts $notes "constraints, resolved on the same layout. Its worst slacks must equal"
    puts $notes "the flow's, and none may be negative:\n"
    set verdicts {}
    foreach mode {func shift} {
        foreach corner {slow typical fast} {
            lappend verdicts {*}[matching $work/$level/sdc_check_${mode}_$corner.log {^(PASS|FAIL) sdc}]
            if {$mode eq "func" && $corner ne "typical"} {
                lappend verdicts {*}[lmap line [matching $work/$level/sdc_check_${mode}_$corner.log {^Slack}] { string cat "  $corner: " $line }]
            }
        }
    }
    block $notes [lmap line $verdicts { regsub -all {/\S*/} $line "" }]
    if {$level eq "esc_engine"} {
        puts $notes "The top was timed with this folder's Liberty views and with the views"
        puts $notes "that its layout was built on, with the top's hand-off netlist and SPEF:\n"
        set lines {}
        foreach case {slow_func slow_shift fast_func fast_shift} {
            lappend lines {*}[matching $work/liberty/handoff_$case.log {^Slack}]
        }
        block $notes $lines
    }

    # Say what rests on estimates
    puts $notes "Estimates\n---------\n"
    puts $notes "The SRAMs' Liberty views are typical only, so every figure that rests"
    puts $notes "on them is an estimate and carries a 10% derate in the constraints."
    if {$level eq "esc_engine"} {
        set counts [lsort -unique [lmap line [matching $work/esc_engine/sdc_func_slow.log {^Port paths through}] { lindex $line end }]]
        puts $notes "The timing sessions found $counts port paths through the SRAMs, so the"
        puts $notes "Liberty views' arcs, which start or end at the ports, rest on the kit's"
        puts $notes "cells alone. The engine's internal timing through the SRAMs, which the"
        puts $notes "views leave out, is an estimate."
    } else {
        puts $notes "The top's registers and the engines' arcs do not read the SRAMs' views,"
        puts $notes "so the top's Liberty views do not rest on them. The IR-drop shares rest"
        puts $notes "on the SRAMs' assumed power and are estimates."
    }
    set spefs [lmap corner {typical fast} { differing $folder/${level}_slow.spef $folder/${level}_$corner.spef }]
    puts $notes ""
    puts $notes "The kit's extraction rules hold one RC model, so the SPEF of every"
    puts $notes "corner carries the same parasitics: the typical and fast files differ"
    puts $notes "from the slow one in [join $spefs { and }] lines. The kit draws no layout"
    puts $notes "for the SRAMs, so their cells are empty in the GDS, as the pin check"
    puts $notes "lists."
    close $notes
    puts "Notes: $folder/notes.rst"
}
