# Top hold ECO

# Repairs the hold misses that the routed top shows at one corner and mode,
# on the extracted wires, by delay cells placed beside the failing inputs,
# and buffers the input ports that meet logic directly.
# The cells already placed are locked while the new ones are legalized, and
# only the nets whose pins changed are routed again.

set platform $::env(PLATFORM_DIR)

# Read each corner's views and the engine's view of the same corner. A hold
# session may take both SS and FF ("slow fast"), so that its repairs see
# hold and setup at both; the taps are measured and trimmed at one corner.
set corners $::env(ECO_CORNER)
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour {R L SL} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${process}_nldm_2*.lib*]] {
            read_liberty {*}$scene $lib
        }
    }
    read_liberty {*}$scene $::env(ENGINE_VIEWS)/esc_engine_$corner.lib
}
set corner [join $corners " and "]

# Read the routed top and extract its wires
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/../extraction/session.tcl
read_extracted $::env(ECO_DIR)/extracted $corners

# Apply the timer settings that the make rules give
if {[info exists ::env(TIMER_SETTINGS)]} {
    eval $::env(TIMER_SETTINGS)
}

# Read the mode's constraints after the tree, on the extracted wires, so
# that the port delays count from the mean arrival of the routed clock
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# In the flow's own mode, time setup at the functional clock and hold as in
# scan shift: every input may change at the mean clock arrival itself. Hold
# repair then adds no buffer that breaks functional setup at its corner; a
# repair in the shift mode, whose clock is 10 ns, put three hold buffers on
# south_valid that missed setup at SS by 13 ps (run top-f4).
set core_inputs [get_ports {south_valid south_first south_data[*] south_id[*] south_tag south_last north_ready scan_en}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
for {set chain 0} {$chain < 18} {incr chain} {
    if {$chain % 2 == 0} {
        lappend core_inputs [get_ports "scan_in\[$chain\]"]
    } else {
        lappend ring_inputs [get_ports "scan_in\[$chain\]"]
    }
}
if {$::env(ECO_MODE) eq "flow"} {
    set_input_delay {*}[at_mean_arrival clk] -min 0 $core_inputs
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
}

# In the shift mode, repair only what the flow's mode leaves untimed, the
# paths to the scan outputs, and the scan inputs into the engines, so that
# no repair here takes functional setup
if {$::env(ECO_MODE) eq "shift" && [info exists ::env(ECO_SCAN_OUT_ONLY)] && $::env(ECO_SCAN_OUT_ONLY)} {
    # The engines' views count as registers: keep their pins
    set own_data {}
    foreach pin [all_registers -data_pins] {
        if {![regexp {^u_p[0-3][we]/[^/]+$} [get_full_name $pin]]} {
            lappend own_data $pin
        }
    }
    set_false_path -hold -to $own_data
    set_false_path -hold -to [get_ports {south_ready north_valid north_data[*] ring_out_valid ring_out_data[*]}]
    set scan_in_clk {}
    set scan_in_ring {}
    set scan_out_clk {}
    set scan_out_ring {}
    for {set chain 0} {$chain < 18} {incr chain} {
        if {$chain % 2 == 0} {
            lappend scan_in_clk [get_ports "scan_in\[$chain\]"]
            lappend scan_out_clk [get_ports "scan_out\[$chain\]"]
        } else {
            lappend scan_in_ring [get_ports "scan_in\[$chain\]"]
            lappend scan_out_ring [get_ports "scan_out\[$chain\]"]
        }
    }
    set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_in_clk
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $scan_in_ring
    set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_out_clk
    set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $scan_out_ring
}
puts "ECO: $corner corner, $::env(ECO_MODE) mode, before"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Note every instance's master and place, and lock them
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take out the fill cells, noting their masters
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
        lappend fillers [$master getName]
    }
}
remove_fillers

# Lock the placed cells, so that legalizing moves only the new ones
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Buffer the input ports that meet logic directly. Timing repair can take
# the flow's port buffers away, and four document inputs of top-r6 met
# gates with no buffer between (sign-off electrical, port_buffers).
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        set name "port_buffer_$port_buffers"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name $name -net_name ${name}_net
        puts "ECO: buffer after input [$bterm getName]"
        incr port_buffers
    }
}

# Delay the clock taps until their registers arrive together: each group of
# the spine's registers at its mean, and each pair's engines at their port
# registers, the published latency behind their pins. The taps were
# balanced on estimated wires before routing, and the routed groups came out
# up to 100 ps apart at SS (run top-r7).
source [file dirname [info script]]/../common/clock_latency.tcl
set latency_table $::env(ENGINE_VIEWS)/esc_engine_[lindex $corners 0].latency

# Collect the clock pins below a tap, through clock buffers and gates
proc tap_sinks {tap} {
    set sinks {}
    set nets [list [[[ord::get_db_block] findInst $tap] findITerm Y]]
    set nets [list [[lindex $nets 0] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Take a tap's arrival: the mean at its registers, the latest of its engines
proc tap_arrival {sinks table} {
    set times {}
    set engines {}
    foreach name $sinks {
        set pin [get_pins $name]
        set time [clock_pin_arrival $pin]
        if {[regexp {^u_p[0-3][we]/(clk|ring_clk)$} $name -> clock]} {
            lappend engines [expr {$time + [published_latency $table $clock [get_property $pin slew_max]]}]
        } elseif {[get_property $pin is_register_clock]} {
            lappend times $time
        }
    }
    if {[llength $engines] > 0} {
        return [tcl::mathfunc::max {*}$engines]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# List the buffers that a tap may take instead of its own: from half its
# drive to a third more, so that the tree's slew stays in bounds
proc tap_masters {tap} {
    set own [[[[ord::get_db_block] findInst $tap] getMaster] getName]
    regexp {^BUFx(\d+)} $own -> drive
    set masters {}
    foreach name {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
        regexp {^BUFx(\d+)} $name -> size
        if {$size * 2 >= $drive && $size * 3 <= $drive * 4} {
            lappend masters ${name}_ASAP7_75t_R
        }
    }
    return $masters
}

# Measure each tap, what one delay buffer adds to it, and what each other
# size of the tap buffer moves it by. The sizes give a step of a few ps,
# finer than a delay buffer's 10 to 20 ps.
proc measure_taps {taps table} {
    set measured [dict create]
    dict for {tap sinks} $taps {
        set before [tap_arrival $sinks $table]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins $tap/A]] \
            -buffer_name ${tap}_probe -net_name ${tap}_probe_net
        set gain [expr {[tap_arrival $sinks $table] - $before}]

        # Take the probe out again by hand, since the buffer remover strips
        # every buffer when a name does not match
        set pin [[[ord::get_db_block] findInst $tap] findITerm A]
        set output [$pin getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                set probe [$iterm getInst]
            }
        }
        set input [[$probe findITerm A] getNet]
        $pin disconnect
        odb::dbInst_destroy $probe
        odb::dbNet_destroy $output
        $pin connect $input

        # Try each size of the tap buffer, and put its own back
        set own [[[[ord::get_db_block] findInst $tap] getMaster] getName]
        set sizes {}
        foreach master [tap_masters $tap] {
            replace_cell $tap $master
            lappend sizes $master [format %.2f [expr {[tap_arrival $sinks $table] - $before}]]
        }
        replace_cell $tap $own
        dict set measured $tap [list $before $gain $sizes]
    }
    return $measured
}

# Trim the taps in the session that has the other corner's measurements,
# or measure them; a session with neither repairs hold alone
if {[info exists ::env(ECO_MEASURE)] || [info exists ::env(ECO_TAPS)]} {
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(clk|ring)_(tap|engine)_[a-z]+[0-3]?$} [$inst getName]]} {
            dict set taps [$inst getName] [tap_sinks [$inst getName]]
        }
    }
    set measured [measure_taps $taps $latency_table]

    # At the other corner, only write the measurements for the ECO to read
    if {[info exists ::env(ECO_MEASURE)]} {
        set stream [open $::env(ECO_MEASURE) w]
        dict for {tap values} $measured {
            puts $stream [list $tap {*}$values]
        }
        close $stream
        puts "ECO: tap arrivals at $corner written to $::env(ECO_MEASURE)"
        exit
    }
    set stream [open $::env(ECO_TAPS)]
    set other [dict create]
    while {[gets $stream line] >= 0} {
        dict set other [lindex $line 0] [lrange $line 1 3]
    }
    close $stream

    # Give each tap the number of delay buffers and the size that bring it
    # nearest, at both corners, to the tap of its clock that arrives last at
    # the other corner. The trees mix cells with wires, whose delays scale
    # apart between corners, so no trim holds both corners at once: take the
    # smallest of the larger misses. Trimmed to the mean of the top's
    # registers instead, the taps were foretold 41.2 ps from it at worst,
    # against 30.5 ps here (run top-r22).
    foreach clock {clk ring} {
        set reference ""
        dict for {tap values} $other {
            if {[string match ${clock}_* $tap] && ($reference eq "" || [lindex $values 0] > [lindex [dict get $other $reference] 0])} {
                set reference $tap
            }
        }
        lassign [dict get $measured $reference] here_target
        lassign [dict get $other $reference] there_target
        dict for {tap values} $measured {
            if {![string match ${clock}_* $tap] || $tap eq $reference} {
                continue
            }
            lassign $values here here_gain here_sizes
            lassign [dict get $other $tap] there there_gain there_sizes
            set own [[[$block findInst $tap] getMaster] getName]
            set best [list 0 $own]
            set best_miss [expr {max(abs($here - $here_target), abs($there - $there_target))}]
            for {set count 0} {$count <= 12} {incr count} {
                dict for {master here_shift} $here_sizes {
                    set there_shift [dict get $there_sizes $master]
                    set miss [expr {max(abs($here + $count * $here_gain + $here_shift - $here_target), \
                        abs($there + $count * $there_gain + $there_shift - $there_target))}]
                    if {$miss < $best_miss - 0.05} {
                        set best [list $count $master]
                        set best_miss $miss
                    }
                }
            }
            lassign $best count master
            if {$master ne $own} {
                replace_cell $tap $master
                [$block findInst $tap] setPlacementStatus PLACED
            }
            for {set index 0} {$index < $count} {incr index} {
                set name ${tap}_trim$index
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins $tap/A]] -buffer_name $name -net_name ${name}_net
            }
            puts [format "ECO: %s with %d clock pins at %.1f ps here and %.1f ps at the other corner, %d delay buffers of %.1f and %.1f ps and %s, %.1f ps from %s at most" \
                $tap [llength [dict get $taps $tap]] $here $there $count $here_gain $there_gain $master $best_miss $reference]
        }
    }
}

# Repair hold and legalize the new cells, from the cells that the flow uses.
# With ECO_TAPS_ONLY, the session that trims the taps repairs nothing: the
# trims' wires are not extracted before they are routed, and repairing on
# them put up to 60 ps more of hold delay on the south inputs at FF than
# the routed top needed (run top-f1). A later session then repairs hold on
# the routed trims.
set_dont_use $::env(ECO_DONT_USE)
if {[info exists ::env(ECO_TAPS)]} {
    if {![info exists ::env(ECO_TAPS_ONLY)] || !$::env(ECO_TAPS_ONLY)} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down
    }
} else {
    # Keep a setup margin, so that hold buffers leave the functional paths
    # some slack at SS: with none, the repair spent it to 0.3 ps on the
    # south inputs at 0.909 ns (run top-f6)
    set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin -hold_missed_only
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net with a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend touched $inst
    }
}
set nets [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $touched] cells new or changed, [dict size $nets] nets to route again"
if {[llength $touched] == 0 && [info exists ::env(ECO_TAPS)]} {
    error "ECO: nothing to repair"
}

# Route the changed nets and fill the rows again
global_route -end_incremental
if {[llength $touched] > 0} {
    detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
}
filler_placement $fillers
global_connect
if {![design_is_routed]} {
    error "ECO: nets are left unrouted"
}

# Extract the routed result, report and write it
read_extracted $::env(ECO_DIR)/extracted $corners
puts "ECO: $corner corner, $::env(ECO_MODE) mode, after"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(ECO_DIR)/powassan_esc.odb
write_def $::env(ECO_DIR)/powassan_esc.def
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0 && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(ECO_DIR)/powassan_esc.v
file copy -force $::env(ECO_DIR)/extracted.spef $::env(ECO_DIR)/powassan_esc.spef
