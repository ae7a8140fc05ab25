# Top hold ECO

# Repairs the hold misses that the routed top shows at one corner and mode,
# on the extracted wires, by delay cells placed beside the failing inputs,
# and buffers the input ports that meet logic directly.
# The cells already placed are locked while the new ones are legalized, and
# only the nets whose pins changed are routed again.

set platform $::env(PLATFORM_DIR)
set corner $::env(ECO_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# Read one corner's views and the engine's view of the same corner
foreach flavour {R L SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${process}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $::env(ENGINE_VIEWS)/esc_engine_$corner.lib

# Read the routed top and the mode's constraints after the tree
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file dirname [info script]]/parasitics.tcl

# Extract the routed wires
proc eco_extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}
eco_extract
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

# Repair hold and legalize the new cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down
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
if {[llength $touched] == 0} {
    error "ECO: nothing to repair"
}

# Route the changed nets and fill the rows again
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
filler_placement $fillers
global_connect
if {![design_is_routed]} {
    error "ECO: nets are left unrouted"
}

# Report and write the result
eco_extract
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
write_spef $::env(ECO_DIR)/powassan_esc.spef
