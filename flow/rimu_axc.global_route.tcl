# Top global routing

# As the partition's global route, but without setup repair: at the top it
# ran on one core for over 80 minutes without finishing, and the top's
# setup misses come from the clock tree (clock gates clocked ahead of their
# registers) and from the scheduler's logic depth, which sizing does not
# mend. Electrical and hold repair stay.
source flow/load.tcl

set ::clock_tree_built 1
load_stage $build/5_1_cts.odb
unset_case_analysis [get_ports scan_en]

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/5_2_congestion.rpt

estimate_parasitics -global_routing
report_slack 5_2_global_route_before_repair
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_incremental.rpt

repair_antennas -iterations 5
check_antennas -report_file $reports/5_2_antennas.rpt

estimate_parasitics -global_routing
report_slack 5_2_global_route
global_connect
write_db $build/5_2_global_route.odb
