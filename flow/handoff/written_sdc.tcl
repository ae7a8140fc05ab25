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
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]( -m(?:in|ax))?( -add_delay)?( -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$}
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
                dict set delays [list $port $direction $clock $one] [list $value [expr {$reference ne ""}]]
            }
            continue
        }
        lappend others [regsub -all {\s+} [string trim $line] " "]
    }
    return $others
}
