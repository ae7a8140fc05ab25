# Constraints as write_sdc writes them

# Parse the port delays of a file that write_sdc wrote into a dict keyed by
# port, direction, clock and side, and return the other lines in order
proc read_written_sdc {file delays_name} {
    upvar $delays_name delays
    set delays {}
    set others {}
    set channel [open $file]
    set text [string map [list "\\\n" ""] [read $channel]]
    close $channel
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]( -m(?:in|ax))?( -add_delay)?(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
    foreach line [split $text \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[string match "set_*_delay*get_ports*" $line] && ![string match "set_max_delay*" $line]} {
            if {![regexp $pattern $line -> direction value clock side add reference port]} {
                error "unparsed port delay: $line"
            }
            set sides [expr {$side eq "" ? {max min} : [string range [string trim $side] 1 end]}]
            foreach one $sides {
                dict set delays [list $port $direction $clock $one] [list $value $reference]
            }
            continue
        }
        lappend others [regsub -all {\s+} [string trim $line] " "]
    }
    return $others
}

# Return the early and late arrival of a clock's rising edge at a pin
proc pin_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no arrival of $clock at $pin: $text"
    }
    return [list $early $late]
}

# Return the worst setup (max) and hold (min) slack of the paths from the
# inputs, to the outputs and of all paths, or none where there is no path
proc worst_slacks {} {
    set slacks {}
    foreach side {max min} {
        foreach {name filter} [list in [list -from [all_inputs]] out [list -to [all_outputs]] all {}] {
            set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            set slack [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
            dict set slacks "$side $name" $slack
        }
    }
    return $slacks
}
