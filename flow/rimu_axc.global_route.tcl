# Top global routing

# As the partition's global route, but without repair. At the top,
# repair_design had legalized all 59,000 cells once and not finished after
# 14 minutes on one core, and repair after global route once ran over 80
# minutes without finishing. The clock tree stage has repaired slew, setup and
# hold with placement parasitics; what global route adds shows at sign-off.
source flow/load.tcl

set ::clock_tree_built 1
load_stage $build/5_1_cts.odb
unset_case_analysis [get_ports scan_en]

# Keep more of M2 and M3 for pin access than the partition does. The
# top's detailed router left most of its markers on M2 to M4 where global
# routing saw no overflow.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/5_2_congestion.rpt

repair_antennas -iterations 5
check_antennas -report_file $reports/5_2_antennas.rpt

estimate_parasitics -global_routing
report_slack 5_2_global_route
global_connect
write_db $build/5_2_global_route.odb
