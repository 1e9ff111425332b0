# ----------------------------------------------------------------------
# setup.tcl   Run-time macro set from the installed kit
# ----------------------------------------------------------------------

# The 64x64 register file is withdrawn and is never copied
set macros {fakeregfile_32x46}

set platform [file join $::env(FLOW_HOME) platforms asap7]
set kit      [lindex $argv 0]

file delete -force $kit
file mkdir $kit

foreach macro $macros {
    file copy [file join $platform lef $macro.lef]       [file join $kit $macro.lef]
    file copy [file join $platform lib NLDM $macro.lib]  [file join $kit $macro.lib]
    puts "kit: $macro"
}
