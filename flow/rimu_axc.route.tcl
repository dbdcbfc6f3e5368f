# Top detailed routing

# The router's first pass over the top took 94 minutes on 8 threads and left
# 20,609 violations, and its second pass ran at a tenth an hour. The number
# of passes is therefore a setting (ROUTE_PASSES, 0 for no limit), so that a
# first full pass can reach sign-off with what the router has left. The
# router counts its last pass from 0, and -droute_end_iter 1 ran two.
source flow/load.tcl

set ::clock_tree_built 1
load_stage $build/5_2_global_route.odb

set passes $::env(ROUTE_PASSES)
if {$passes > 0} {
    detailed_route -output_drc $reports/5_3_route_drc.rpt -save_guide_updates -verbose 1 \
        -droute_end_iter [expr {$passes - 1}]
} else {
    detailed_route -output_drc $reports/5_3_route_drc.rpt -save_guide_updates -verbose 1
}

# Count the markers that the router leaves
set markers 0
if {[file exists $reports/5_3_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/5_3_route_drc.rpt]]
}
puts "Route: $markers markers left after $passes passes"

write_db $build/5_3_route.odb
