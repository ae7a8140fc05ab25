# Synthesis script

set platform $::env(PLATFORM_DIR)
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read the SS cells, then the macros, whose time unit is not the first's
foreach flavour $::env(SYNTH_VT) {
    read_liberty {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]]
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib $platform/lib/NLDM/fakeram7_64x256.lib
foreach block_lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $block_lib
}

# Bar the platform's crowded cells, the scan cells, inferred clock gates and
# DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the layout's wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Read the design, with hardened blocks as boxes
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach block $::env(SYNTH_BLOCKS) {
    lappend options -blackbox $block
}
read_rtl -top $top -ignore_assertions {*}$options {*}$::env(SYNTH_RTL)

# Keep the named modules apart
foreach module $::env(SYNTH_KEEP_MODULES) {
    set_keep_hierarchy $module
}

# Keep every register as written, storing its own value rather than the
# complement, so that the register checks of sign-off and the equivalence
# check pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Give each constant output its own tie cell, which scan stitching replaces.
# The tie cells are the platform's RVT ones, the only ones that the layout's
# tie repair splits, so that a tie shared by far pins gets one a pin.
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Keep the instantiated clock gates
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Read the constraints, with 5% more late derate than the layout's
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_timing_derate -late 1.10

# Read the level's synthesis budgets, if it has any
if {[info exists ::env(SYNTH_BUDGETS)] && $::env(SYNTH_BUDGETS) ne ""} {
    source $::env(SYNTH_BUDGETS)
}

# Build the netlist, keeping its inner stages for the equivalence check when
# a folder is given
set build_options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    lappend build_options -stages $::env(SYNTH_STAGES)
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$build_options
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_OUTPUT)
