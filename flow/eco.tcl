# Electrical repair on the routed database

source flow/load.tcl

set ::clock_tree_built 1
load_stage $build/5_3_route.odb
set block [ord::get_db_block]

# Free scan_en and test_mode, whose case analysis in the constraints keeps
# repair_design off their nets, so that their fanout gets buffered too.
# Extraction would drop the router's patches from the block, so the repair
# judges placement estimates and the routed wires are extracted only once
# the database is written.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_4_eco_before.rpt

# Note every cell's place, to find what the repair moves
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# Repair slew, capacitance and fanout, and legalize
# Repair on placement estimates, since the incremental global route can't
# give every net's parasitics (RSZ-0074)
global_route -start_incremental
repair_design
detailed_placement
check_placement -verbose

# Take the wires off every net of a new or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set wires 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "ECO: [dict size $touched] nets touched, $wires wires taken off"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt
detailed_route -output_drc $reports/5_4_eco_drc.rpt -save_guide_updates -verbose 1
set markers 0
if {[file exists $reports/5_4_eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/5_4_eco_drc.rpt]]
}
puts "ECO: $markers markers left"

global_connect
write_db $build/5_4_eco.odb

# Report what is left on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_4_eco_after.rpt
puts [exec cat $reports/5_4_eco_after.rpt]
