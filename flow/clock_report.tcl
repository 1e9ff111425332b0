# ----------------------------------------------------------------------
# clock_report.tcl   Insertion delay and skew over every clock sink
# ----------------------------------------------------------------------

# Every register, latch and macro clock pin counts, gated branches
# included. The slow corner alone is loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-10s %-8s %7s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps]

foreach clock {clk ring_clk} {
    set groups [dict create flops {} macros {}]

    # all_registers gives one clock pin a macro, so both ports' clock pins
    # are listed by name
    set sinks {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match fakeregfile* $cell]} {
            lappend sinks flops $pin
        }
    }
    foreach cell [get_cells -quiet -filter "ref_name == fakeregfile_32x46" *] {
        foreach name {wclk rclk} {
            set pin [get_pins [get_full_name $cell]/$name]
            if {[lsearch -exact [get_property [get_property $pin clocks] full_name] $clock] >= 0} {
                lappend sinks macros $pin
            }
        }
    }

    foreach {group pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "clock_report: no clock arrival at [get_full_name $pin]"
        }
        dict lappend groups $group $arrival
    }

    set all [concat [dict get $groups flops] [dict get $groups macros]]
    if {![llength $all]} {
        error "clock_report: clock $clock reaches no sink"
    }
    dict set groups all $all

    foreach group {flops macros all} {
        set values [lsort -real [dict get $groups $group]]
        if {![llength $values]} continue
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        set low  [lindex $values 0]
        set high [lindex $values end]
        puts $report [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $values] \
            $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
    }
}
close $report

puts [exec cat $::env(CLOCK_REPORT)]
