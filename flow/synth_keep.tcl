# ----------------------------------------------------------------------
# synth_keep.tcl   Keep synchronisers whole through synthesis
# ----------------------------------------------------------------------

# Each synchroniser stays a module of its own, so its two flops keep
# their names and are never merged with an equal register elsewhere.
set sync_modules [tee -q -s result.string select -list-mod sync_cell*]
if {![llength $sync_modules]} {
    error "synth_keep: no sync_cell module in the design"
}
foreach module $sync_modules {
    setattr -mod -set keep_hierarchy 1 $module
}
