# ----------------------------------------------------------------------
# scan_swap.tcl   Plain flops swapped for scan flops
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Synchroniser instances from the netlist
set netlist_file [open $::env(RESULTS_DIR)/1_2_yosys.v]
set netlist [read $netlist_file]
close $netlist_file
set sync_instances [lmap {match name} [regexp -all -inline -line {^\s*\\?sync_cell\S*\s+\\?(\S+)\s*\(} $netlist] {set name}]

proc in_synchroniser {name sync_instances} {
    foreach sync $sync_instances {
        if {[string first "$sync/" $name] == 0} {
            return 1
        }
    }
    return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en drives no net"
}

# Flops to swap
set plain {}
set kept  0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[in_synchroniser [$inst getName] $sync_instances]} {
        incr kept
        continue
    }
    lappend plain [list $inst $drive $vt]
}

# Swap, pin for pin, with SE on scan_en and SI open until the chains are stitched
foreach item $plain {
    lassign $item inst drive vt
    set name [$inst getName]
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
}

puts "scan_swap: [llength $plain] flops swapped to SDFH, $kept synchroniser flops kept"
