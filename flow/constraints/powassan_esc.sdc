# Top constraints

# Locked port budgets (ps), drivers and loads
set south_budget 500
set north_budget 400
set ring_budget 2200
set other_budget 500
set shift_budget 2000
set least_input 50
set port_driver BUFx4_ASAP7_75t_R
set port_load 10

# Bound on the asynchronous resets, so that their synchronizers sit near the pins
set reset_bound 500

# Take the mode from sign-off. The flow runs the functional clocks with the
# scan enable left free.
set mode flow
foreach name {MODE SIGNOFF_MODE} {
    if {[info exists ::env($name)]} {
        set mode $::env($name)
    }
    if {[info exists ::$name]} {
        set mode [set ::$name]
    }
}
if {$mode ni {flow func shift}} {
    error "unknown mode $mode"
}

# Take the core clock's period in ps from the level: 1000 for the 1.0 GHz
# grade, 909 for the 1.1 GHz grade. The sign-off configuration of each level
# and the build's rules set CORE_PERIOD; there is no default.
if {[info exists ::CORE_PERIOD]} {
    set func_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set func_period $::env(CORE_PERIOD)
} else {
    error "CORE_PERIOD is not set: give the core clock's period in ps"
}
if {$func_period ni {1000 909}} {
    error "CORE_PERIOD $func_period is not a grade's period (1000 or 909 ps)"
}

# Create clocks
if {$mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period $func_period
    set ring_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the scan enable low in the functional mode. The flow leaves it free,
# so that the same netlist gets hold repair on the shift paths too, but
# leaves its setup untimed: scan_en is constant in the functional mode and
# timed at 100 MHz in scan shift, and at the flow's 1 GHz its paths to the
# scan enable pins missed by 720 ps and held the repair on them (run top-r4).
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# Derate cells and wires for OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]

# Split scan ports by chain clock: chain 2k and 16 run on clk, 2k+1 and 17 on ring_clk
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    if {$chain % 2 == 0} {
        lappend core_scan_in scan_in\[$chain\]
        lappend core_scan_out scan_out\[$chain\]
    } else {
        lappend ring_scan_in scan_in\[$chain\]
        lappend ring_scan_out scan_out\[$chain\]
    }
}

# Group ports by interface
set south_in [get_ports {south_valid south_first south_data[*] south_id[*] south_tag south_last}]
set south_out [get_ports south_ready]
set north_in [get_ports north_ready]
set north_out [get_ports {north_valid north_data[*]}]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set resets [get_ports {rst_n ring_rst_n}]
set core_other_in [get_ports [concat scan_en $core_scan_in]]
set core_other_out [get_ports $core_scan_out]
set ring_other_in [get_ports $ring_scan_in]
set ring_other_out [get_ports $ring_scan_out]

# Set drivers and loads
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
if {[info exists ::PORT_REFERENCE]} {
    # Flat timing with the engines' netlists names a reference register of
    # the top's own for each clock, since the mean at every register there
    # counts the engines' too
    set core [list -clock clk -reference_pin [get_pins [dict get $::PORT_REFERENCE clk]]]
    set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::PORT_REFERENCE ring_clk]]]
} else {
    set core [at_mean_arrival clk]
    set ring [at_mean_arrival ring_clk]
}

# Set port delays for scan shift
if {$mode eq "shift"} {
    set_input_delay {*}$core -max $shift_budget [concat $south_in $north_in $core_other_in]
    set_input_delay {*}$core -min 0 [concat $south_in $north_in $core_other_in]
    set_output_delay {*}$core -max $shift_budget [concat $south_out $north_out $core_other_out]
    set_output_delay {*}$core -min 0 [concat $south_out $north_out $core_other_out]
    set_input_delay {*}$ring -max $shift_budget [concat $ring_in $ring_other_in]
    set_input_delay {*}$ring -min 0 [concat $ring_in $ring_other_in]
    set_output_delay {*}$ring -max $shift_budget [concat $ring_out $ring_other_out]
    set_output_delay {*}$ring -min 0 [concat $ring_out $ring_other_out]
}

# Set document port delays
if {$mode ne "shift"} {
    set_input_delay {*}$core -max $south_budget $south_in
    set_input_delay {*}$core -min $least_input $south_in
    set_output_delay {*}$core -max $south_budget $south_out
    set_output_delay {*}$core -min 0 $south_out
}

# Set result port delays
if {$mode ne "shift"} {
    set_input_delay {*}$core -max $north_budget $north_in
    set_input_delay {*}$core -min $least_input $north_in
    set_output_delay {*}$core -max $north_budget $north_out
    set_output_delay {*}$core -min 0 $north_out
}

# Set ring port delays
if {$mode ne "shift"} {
    set_input_delay {*}$ring -max $ring_budget $ring_in
    set_input_delay {*}$ring -min $least_input $ring_in
    set_output_delay {*}$ring -max $ring_budget $ring_out
    set_output_delay {*}$ring -min 0 $ring_out
}

# Set scan port delays
if {$mode ne "shift"} {
    set_input_delay {*}$core -max $other_budget $core_other_in
    set_input_delay {*}$core -min $least_input $core_other_in
    set_output_delay {*}$core -max $other_budget $core_other_out
    set_output_delay {*}$core -min 0 $core_other_out
    set_input_delay {*}$ring -max $other_budget $ring_other_in
    set_input_delay {*}$ring -min $least_input $ring_other_in
    set_output_delay {*}$ring -max $other_budget $ring_other_out
    set_output_delay {*}$ring -min 0 $ring_other_out
}

# Bound the asynchronous resets, which only reach their two-stage synchronizers
set_max_delay $reset_bound -ignore_clock_latency -from $resets

# Skip hold on the asynchronous resets, whose edges may come at any time
set_false_path -hold -from $resets

# Bound the ring-to-core crossings. Each enters a two-stage synchronizer or
# is data that holds still until its synchronized request is seen, so one
# core period bounds the skew between bits.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the core-to-ring crossings, each into a two-stage synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Skip hold between the asynchronous clocks, where it has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk] ;# the same, the other way

# Leave the scan outputs untimed in the flow's own mode, where scan_en is
# free. They are gated low by scan_en in the functional mode and timed at
# 100 MHz in scan shift, and sign-off times both of those modes.
if {$mode eq "flow"} {
    set_false_path -to [get_ports scan_out[*]]
}

# Leave the scan inputs untimed for setup outside scan shift. With scan_en
# low they reach only scan data pins that their muxes do not select and the
# scan_en gates before scan_out, so no register or output depends on them.
# The equivalence checks prove the netlists, with scan_en held at 0, equal
# to RTL in which scan_in reaches nothing but those gates. Their hold stays
# timed in the flow's mode, whose repair serves scan shift.
if {$mode eq "func"} {
    set_false_path -from [get_ports scan_in[*]]
} elseif {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_in[*]]
}
