# CONSTRAINTS
# Once clock_tree_built is set, the SDC counts its port delays from the
# registers' mean clock arrival. The timer only warns on a query that finds no
# object or on a line of the SDC that it cannot apply, so such a warning stops
# the stage.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(not found|\.sdc line \d+).*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  error "[llength $sdc_warnings] SDC warnings in $::env(SDC), first: [lindex $sdc_warnings 0]"
}

source $::env(FLOW_SETTINGS)/timing.tcl
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
