# Engine views for the top

# Read one corner only. With several corners in one session, every view
# gets the slow clock to output, which hides hold misses at the top.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $family _] kind date
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}VT_${process}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Read the routed engine and its constraints as after the tree. The ports get
# no driving cell, because the model would count it into every arc.
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
set ::env(PORT_DRIVERS) 0
read_sdc $::env(VIEW_SDC)

# Read the routed wires of the shared extraction
set views $::env(VIEW_DIR)
file copy -force $::env(VIEW_SPEF) $views/esc_engine_$corner.spef
read_spef $views/esc_engine_$corner.spef

# Write the timing model
write_timing_model -library_name esc_engine_$corner $views/esc_engine_$corner.lib
puts "Views: $views/esc_engine_$corner.lib"

# Publish the latency that the top balances to: the mean clock arrival at
# the port registers, from the clock pin, at three slews there. The
# Liberty's clock tree paths give the earliest and latest register, whose
# midpoint lay 25 ps above the port registers at SS (run engine-r4).
source [file dirname [info script]]/../common/clock_latency.tcl
set registers [port_registers {scan_en}]
set latency [open $views/esc_engine_${corner}.latency w]
puts $latency "# Mean clock arrival (ps) at the port registers of esc_engine, $process, from the clock pin"
puts $latency "# clock, slew at the pin (ps), latency (ps), port registers"
foreach clock {clk ring_clk} {
    set pins {}
    dict for {name cell} $registers {
        set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        if {[get_name [get_property $pin clocks]] eq $clock} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "no port register on $clock"
    }
    foreach slew {10 20 40} {
        set_input_transition $slew [get_ports $clock]
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [clock_pin_arrival $pin]}]
        }
        puts $latency [format "%s %d %.1f %d" $clock $slew [expr {$total / [llength $pins]}] [llength $pins]]
    }
    set_input_transition 0 [get_ports $clock]
}

# Publish the earliest and latest of all the ring registers, from the pin,
# for the top's ring targets
puts $latency "# span, clock, slew at the pin (ps), earliest and latest register (ps), registers"
set pins [get_pins -of_objects [all_registers -clock ring_clk -cells] -filter "is_register_clock == 1"]
foreach slew {10 20 40} {
    set_input_transition $slew [get_ports ring_clk]
    set times [lsort -real [lmap pin $pins {clock_pin_arrival $pin}]]
    puts $latency [format "span ring_clk %d %.1f %.1f %d" $slew [lindex $times 0] [lindex $times end] [llength $times]]
}
set_input_transition 0 [get_ports ring_clk]
close $latency
puts "Views: $views/esc_engine_${corner}.latency"

# Write the abstract with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/esc_engine.lef
    puts "Views: $views/esc_engine.lef"
}
