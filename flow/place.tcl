# Placement and timing repair

source flow/load.tcl

load_stage $build/4_1_global_place.odb
estimate_parasitics -placement

# Buffer every port and repair slew, capacitance and fanout. Free the
# test inputs first: under case analysis their nets are constants, which
# buffer_ports and repair_design skip, and test_mode alone reached 443 ps
# of slew at the routed partition's clock gates.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Let legalization move a cell up to 120 um, because repair_design can drop a
# long-wire buffer inside a partition's outline at the top
detailed_placement -max_displacement {120 120}
estimate_parasitics -placement
report_slack 4_2_repair_design

# Repair setup at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement -max_displacement {120 120}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack 4_place
report_design_area

# Record area, cell counts and the share of each threshold flavour
set counts [dict create L 0 R 0 SL 0 other 0]
set area 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        dict incr counts $tag
    } else {
        dict incr counts other
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set channel [open $reports/4_place_area.rpt w]
puts $channel [format "cells %d, area %.1f um2, utilization %.1f%%" $count $area [expr {100.0 * $area / $core_um2}]]
dict for {tag number} $counts {
    puts $channel [format "flavour %s: %d cells, %.1f%%" $tag $number [expr {100.0 * $number / $count}]]
}
close $channel
puts [exec cat $reports/4_place_area.rpt]

# Connect the supplies of new buffers
global_connect

write_db $build/4_place.odb
