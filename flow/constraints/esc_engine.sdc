# Engine constraints

# Port budgets, counted from the mean clock arrival at the registers. Every
# engine port is registered in the engine and in the spine. Figures are SS
# (0.63 V, 100 C) RVT from the kit's Liberty: DFFHQNx2 clock to output 80 ps,
# DFF setup 41 ps, BUFx4 65 ps into 12 fF and 90 ps into 23 fF. M4 has
# 20 ohm/um and 0.19 fF/um, M5 19 ohm/um and 0.17 fF/um. A clk register on a
# port path may sit 30 ps from the mean arrival. A ring_clk register may sit
# 200 ps from it, because the top's ring_clk tree reaches the engines later
# along the ring: their ring registers lay from 30 ps before to 151 ps after
# the top's mean at SS (run top-r8). 5% is added for OCV, and each budget is
# rounded up to the next 50 ps.
#
#   Dispatch, exit result, reset, scan enable, scan_in[0] (from station b,
#   pin 20 to 60 um away):
#     80 register + 65 BUFx4 on 60 um + 7 wire + 30 skew + 8 OCV = 190 -> 200 ps in
#   Credit, idle, exit message, scan_out[0] (to station b):
#     7 wire + 41 setup + 30 skew + 2 OCV = 80 -> 100 ps out, 12 fF load
#   Hand-off (pin to the spine, then 130 um up to station b+1):
#     7 wire + 90 spine repeater on 130 um M5 + 28 wire + 41 setup + 30 skew
#     + 8 OCV = 204 -> 250 ps out
#   Ring and chain 1 (ring_clk, longest hop P(k)E to P(k+1)W, about 290 um,
#   three BUFx4):
#     in:  80 register + 240 repeaters + 50 wire + 200 skew + 19 OCV = 589 -> 600 ps
#     out: 240 repeaters + 50 wire + 41 setup + 200 skew + 17 OCV = 548 -> 550 ps
#   Scan shift (10 ns): the top gives its pins 2.0 ns, and the spine adds up
#     to 0.5 ns of repeated wire across the block, so 2.5 ns in and out.
#   Hold on clk: the fastest station register (36 ps at FF) with its BUFx4
#     (29 ps) less 30 ps of skew leaves 35 ps, so the clk inputs take 30 ps
#     as their least delay and the clk outputs 0.
#   Hold on the ring and chain 1 (FF): the top's clock report holds every
#     ring register of the top and of the engines within 50 ps of the top's
#     ring mean, so the register at the far end of a hop lies within 100 ps
#     of the engine's mean arrival. The 200 ps allowance stays for setup,
#     where the budgets above take it. No repeater on the hop is counted,
#     and the register figures are the extremes of the kit's FF tables of
#     DFFHQN and SDFH in every Vt:
#     in:  22 clock to output (the least) - 100 skew = -78 -> -80 ps
#     out: -(100 skew + 38 hold of the far register (the most)) = -138 -> -140 ps
#     The least delays are rounded down to the next 10 ps.
#
# The 12 fF load is 60 um of M4 and the pin of a register or repeater.
#
# The same budgets serve both grades: none of the terms above depends on the
# core period, and the ring's and scan's clocks are the same in both. What
# the engine keeps for its own part of each path follows the period:
#
#   Port group                   1.0 GHz (1000 ps)    1.1 GHz (909 ps)
#   Inputs on clk, 200 ps        1000-200-30 = 770    909-200-30 = 679
#   Outputs on clk, 100 ps       1000-100-30 = 870    909-100-30 = 779
#   Hand-off, 250 ps             1000-250-30 = 720    909-250-30 = 629
#   Ring in 600, out 550 ps      5000 ps clock, the same in both
#
# The port registers' allowance of 30 ps about the mean arrival is the
# tighter of the clock rule (5% of the period: 50 ps at 1.0 GHz, 45.5 ps at
# 1.1 GHz) and the top's; the ring registers' 200 ps is the ring's own.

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
# so that the same netlist gets hold repair on the shift paths too.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Derate cells and wires for OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]

# Group ports by interface
set dispatch [get_ports {disp_valid disp_lane[*] disp_beat[*] disp_data[*] disp_id[*] disp_tag disp_score[*]}]
set exit_result [get_ports {exit_result_valid exit_result_buf exit_result_keep exit_result_engine exit_result_lane[*]}]
set credit [get_ports {credit_valid credit_lane[*] idle}]
set exit_message [get_ports {exit_valid exit_buf exit_score[*] exit_id[*] exit_tag}]
set hand [get_ports {hand_valid hand_engine hand_lane[*] hand_beat[*] hand_data[*] hand_id[*] hand_tag hand_score[*]}]
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_in_rst_n}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] ring_out_rst_n}]
set core_in [concat $dispatch $exit_result [get_ports {rst_n scan_en scan_in[0]}]]
set core_out [concat $credit $exit_message [get_ports scan_out[0]]]

# Set drivers and loads. Timing views of the engine are written with
# PORT_DRIVERS=0, because a driver on the clock ports would enter every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 12 [all_outputs]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Least delays of the ring ports and chain 1, derived above
set ring_in_min -80
set ring_out_min -140

# Set port delays for scan shift. The least delays are the functional ones,
# because the same station and ring registers drive and take the pins in
# both modes.
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 2500 $core_in
    set_input_delay {*}$core -min 30 $core_in
    set_output_delay {*}$core -max 2500 [concat $core_out $hand]
    set_output_delay {*}$core -min 0 [concat $core_out $hand]
    set_input_delay {*}$ring -max 2500 [concat $ring_in [get_ports scan_in[1]]]
    set_input_delay {*}$ring -min $ring_in_min [concat $ring_in [get_ports scan_in[1]]]
    set_output_delay {*}$ring -max 2500 [concat $ring_out [get_ports scan_out[1]]]
    set_output_delay {*}$ring -min $ring_out_min [concat $ring_out [get_ports scan_out[1]]]
}

# Set station interface delays
if {$mode ne "shift"} {
    set_input_delay {*}$core -max 200 $core_in
    set_input_delay {*}$core -min 30 $core_in
    set_output_delay {*}$core -max 100 $core_out
    set_output_delay {*}$core -min 0 $core_out
    set_output_delay {*}$core -max 250 $hand
    set_output_delay {*}$core -min 0 $hand
}

# Set ring interface delays
if {$mode ne "shift"} {
    set_input_delay {*}$ring -max 600 [concat $ring_in [get_ports scan_in[1]]]
    set_input_delay {*}$ring -min $ring_in_min [concat $ring_in [get_ports scan_in[1]]]
    set_output_delay {*}$ring -max 550 [concat $ring_out [get_ports scan_out[1]]]
    set_output_delay {*}$ring -min $ring_out_min [concat $ring_out [get_ports scan_out[1]]]
}

# Bound the ring-to-core crossings. Each enters a two-stage synchronizer or
# is row data that holds still until its synchronized request is seen, so one
# core period bounds the skew between bits.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the acknowledge, which enters a two-stage synchronizer on ring_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Skip hold between the asynchronous clocks, where it has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk] ;# the same, the other way
