# Setup paths at SS and hold paths at FF of a routed top stage with its own
# extraction, in the level's settings: make LEVEL=rimu_axc THREADS=2 tcl TCL=runs/scripts/routed_paths.tcl
# (PATHS_STAGE names the stage, 5_4_round1 by default)
source flow/load.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "5_4_round1"}]
load_stage $build/$stage.odb
foreach corner {ss ff} { read_spef -corner $corner $build/$stage.spef }
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner ss -group_path_count 12 -format end
report_checks -path_delay min -corner ff -group_path_count 12 -format end
report_checks -path_delay max -corner ss -fields {slew cap} -digits 1
