# Top detailed routing

# The number of passes is a setting (ROUTE_PASSES, 0 for no limit). The
# top's flow routes one pass here as a probe: its wires are extracted and
# repaired, and the repair stage routes the whole top again with no limit
# (flow/rimu_axc.repair.tcl). The router counts its last pass from 0, and
# -droute_end_iter 1 ran two. On the top of commit 9343ef1 the first pass
# took 21 minutes at 10 threads (16,591 violations) and the route converged
# to none in seven passes and 70 minutes.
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
