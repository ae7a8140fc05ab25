# Top synthesis budgets

# The threshold crosses a pair pitch or more from the north band or the
# station above before each station subtracts BOUND from it, and that wire
# takes about 250 ps at SS after layout, which synthesis does not see. Left
# at the whole cycle, the subtractor was built as a ripple of full adders
# that missed setup by 40 ps after routing (run top-r3). A budget of 600 ps
# for the hop and the subtractor makes synthesis build a faster one. It is
# tighter than the clock, so it is used in synthesis alone.
set threshold_registers {}
set limit_registers {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[string match {u_north/threshold_out*} $name] || [string match {u_station?/threshold_out*} $name]} {
        lappend threshold_registers $cell
    } elseif {[string match {u_station?/g_test.limit*} $name]} {
        lappend limit_registers $cell
    }
}
if {[llength $threshold_registers] == 0 || [llength $limit_registers] == 0} {
    error "threshold or limit registers not found"
}
set_max_delay 600 -from $threshold_registers -to $limit_registers
