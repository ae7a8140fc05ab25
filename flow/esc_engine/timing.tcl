# Engine timing at one corner

# Read one corner's views of every flavour and the SRAMs
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS fast FF typical TT} $::env(TIMING_CORNER)]
foreach flavour {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $family _] kind date
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}VT_${process}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Read the layout and its constraints, with propagated clocks once the tree
# is built
read_db $::env(TIMING_ODB)
set stage $::env(TIMING_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl

# Estimate the placed wires, or extract the routed ones
if {$stage eq "route"} {
    source [file dirname [info script]]/../extraction/session.tcl
    read_extracted $::env(TIMING_DIR)/extracted_$stage
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Report setup, one path for each of the worst endpoints
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1

# Report hold
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1

# Report the clock tree and the electrical limits
if {$::clock_tree_built} {
    report_clock_skew -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
