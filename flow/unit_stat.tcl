# ----------------------------------------------------------------------
# unit_stat.tcl   Cell statistics per unit, hierarchy kept
# ----------------------------------------------------------------------

yosys -import

# The steps are those of the flow's synthesis with the flatten left out,
# so every unit instance keeps a module of its own and its own cell
# count. The design comes from UNIT_CHECKPOINT (the flow's canonical
# RTLIL) when set, else from VERILOG_FILES through read_slang.

set top      $::env(DESIGN_NAME)
set work     $::env(UNIT_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set scripts  $::env(FLOW_HOME)/scripts
file mkdir $work

# ----------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------

set lib_args {}
foreach lib $::env(LIB_FILES) {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# A checkpoint already holds the cell library models
if {[info exists ::env(UNIT_CHECKPOINT)] && $::env(UNIT_CHECKPOINT) ne ""} {
    read_rtlil $::env(UNIT_CHECKPOINT)
} else {
    read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
    read_liberty -overwrite -setattr liberty_cell \
        -unit_delay -wb -ignore_miss_func -ignore_buses {*}$::env(LIB_FILES)

    set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs \
        --ignore-assertions --top $top]
    foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
        if {![string match *_ASAP7_* $cell]} {
            lappend slang_args --blackboxed-module $cell
        }
    }
    read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
    setattr -unset init
}
hierarchy -check -top $top
opt_clean -purge

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print
# Tcl's own rename shadows the Yosys pass of that name
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------
# Mapping to ASAP7 cells
# ----------------------------------------------------------------------

techmap -map $platform/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constr [open $work/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $work/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

check -assert -mapped
tee -q -o $work/unit_stat.txt stat {*}$lib_args
tee -q -o $work/unit_stat.json stat -json {*}$lib_args
write_verilog -noattr -nohex -nodec $work/unit_netlist.v
