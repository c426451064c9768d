source $::env(PROJECT_DIR)/flow/common/setup.tcl

# Hand-off views of a level's final database, one a session. VIEW is a mode
# (func, shift), whose constraints are written with every figure resolved as
# sign-off reads them (the tree built, scan_en held by the mode), or lef, the
# level's abstract. The routed parasitics stand beside them, one SPEF a corner.
set view $::env(VIEW)
set out $::env(HANDOFF_DIR)
file mkdir $out

read_slow_libs
read_db $build/final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

set sdc $project/flow/$level/$view.sdc
if {![file exists $sdc]} {
  utl::error FLW 20 "no constraints for mode $view at $sdc"
}
unset ::flow_leaves_scan_free
set ::clock_tree_built 1
read_spef $build/final_slow.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${level}_$view.sdc
puts "handoff: $level constraints of mode $view written"
