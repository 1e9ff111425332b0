# ----------------------------------------------------------------------
# views_compare.tcl   Port timing of the model or of the block
# ----------------------------------------------------------------------

# Run by views_compare.py under OpenSTA, once on the timing model in its
# wrapper and once on the routed netlist with its parasitics. Both runs
# read the same constraints, so the two tables differ only by the model.
foreach library $::env(COMPARE_LIBS) {
    read_liberty $library
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_TOP)
if {[info exists ::env(COMPARE_SPEF)]} {
    read_spef $::env(COMPARE_SPEF)
    report_parasitic_annotation -report_unannotated
}

# Clocks and environment
# The uncertainty is taken out, so that a slack turns into an arc or a
# check by the period alone. The clocks are exclusive here because the
# model has no arc between them.
set ::clock_tree_built 1
source $::env(COMPARE_CLOCKS)
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_load $::env(COMPARE_LOAD) [all_outputs]

# The resets are bounded by a delay that ignores clock latency, so they
# are left out of the comparison.
set skipped {clk ring_clk rst_n ring_rst_n scan_en}
set inputs {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && $name ni $skipped} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
if {![llength $inputs] || ![llength $outputs]} {
    error "views_compare: no ports to compare"
}

set table [open $::env(COMPARE_OUT) w]
puts $table "port\tclock\tfigure\tedge\tps"

# Figures of a port from its slacks against zero port delays
# An input gives setup (period less the setup slack) and hold (the hold
# slack negated), an output its latest and earliest arrival.
proc figures {table clock ports {prefix ""}} {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
        set input [expr {[get_property $port direction] eq "input"}]
        foreach side {max min} {
            foreach edge {rise fall} {
                set slack [get_property $port slack_${side}_$edge]
                if {![string is double -strict $slack] || abs($slack) > 1e20} continue
                if {$input} {
                    set figure [expr {$side eq "max" ? "setup" : "hold"}]
                    set value  [expr {$side eq "max" ? $period - $slack : -$slack}]
                } else {
                    set figure $prefix$side
                    set value  [expr {$side eq "max" ? $period - $slack : $slack}]
                }
                puts $table [format "%s\t%s\t%s\t%s\t%.3f" [get_full_name $port] $clock $figure $edge $value]
            }
        }
    }
}

# Input to output paths
# A virtual clock that reaches no register times only the paths from
# an input straight to an output.
create_clock -name through -period 10000
set_false_path -from [get_clocks through] -to [get_clocks {clk ring_clk}]
set_false_path -from [get_clocks {clk ring_clk}] -to [get_clocks through]
set_input_delay 0 -clock through $inputs
set_output_delay 0 -clock through $outputs
figures $table through $outputs through_
unset_input_delay -clock through $inputs
unset_output_delay -clock through $outputs

# Register paths, one clock at a time
set_false_path -from $inputs -to $outputs
foreach clock {clk ring_clk} {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    figures $table $clock [concat $inputs $outputs]
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}
close $table
puts "views_compare: wrote $::env(COMPARE_OUT)"
