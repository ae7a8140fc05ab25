# Spine scan chains

# Chain 16 holds the clk flops and chain 17 the ring_clk flops, each ordered
# from south to north, from the scan inputs towards the outputs. Flops fed
# straight from a reset port are synchronizer first stages. The engines are
# blocks with chains of their own.
set scan_chains {16 clk 17 ring_clk}
set scan_start south
set scan_reset_ports {rst_n ring_rst_n}

# Take the net of a scan input port
proc scan_chain_input {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$chain\] is not connected"
    }
    return $net
}

# Move the gate that the RTL puts before a scan output from the chain's
# input, which it reads until the chain is stitched, onto the chain's end
proc scan_chain_output {block chain net} {
    set source [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[lindex $source 0] ne "pin"} {
        error "scan_out\[$chain\] is not driven by a gate"
    }
    set gate [[lindex $source 1] getInst]
    set moved 0
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[scan_source [$iterm getNet]] eq [list port "scan_in\[$chain\]"]} {
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
    }
    if {$moved != 1} {
        error "gate [$gate getName] before scan_out\[$chain\] has $moved inputs from scan_in\[$chain\]"
    }
    return ", out through [$gate getName]"
}

# Swap or stitch
source [file join [file dirname [info script]] .. common scan.tcl]
