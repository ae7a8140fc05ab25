# Top constraints with an unmeetable setup uncertainty

source [file join [file dirname [info script]] .. .. flow constraints powassan_esc.sdc]
set_clock_uncertainty -setup 900 [all_clocks]
