# Engine scan chains

# Chain 0 holds the clk flops and chain 1 the ring_clk flops, each ordered
# from north to south
set scan_chains {0 clk 1 ring_clk}
set scan_start north
set scan_reset_ports {}

# Find the net that a scan input port drives, past its port buffer
proc scan_chain_input {block chain} {
    set name "scan_in\[$chain\]"
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                set output [odb::dbNet_create $block "${name}_buffered"]
                [$inst findITerm Y] connect $output
            }
            return $output
        }
    }
    return $net
}

# Drive a scan output port from the last flop, in place of its tie cell
proc scan_chain_output {block chain net} {
    set name "scan_out\[$chain\]"
    set source [scan_source [[$block findBTerm $name] getNet]]
    if {[lindex $source 0] ne "pin" || ![string match TIE* [[[[lindex $source 1] getInst] getMaster] getName]]} {
        error "$name is not tied off as written in the RTL"
    }
    set tie [lindex $source 1]
    set tie_net [$tie getNet]
    $tie disconnect
    odb::dbInst_destroy [$tie getInst]
    foreach iterm [$tie_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    foreach bterm [$tie_net getBTerms] {
        $bterm disconnect
        $bterm connect $net
    }
    odb::dbNet_destroy $tie_net
    return ""
}

# Swap or stitch
source [file join [file dirname [info script]] .. common scan.tcl]
