# Post-route repair: electrical and hold repair on the routed database

# A stage of the flow between detailed routing and the fill. It judges the
# routed wires by their extracted parasitics (flow/extract.tcl, run just
# before it), repairs slew, capacitance and fanout and then hold, and routes
# again only the nets of the cells that it adds, resizes or moves. Every
# other cell is locked while the new ones are legalized. Where the repair
# changes no cell, the routed database goes on as it is.
source flow/load.tcl

set ::clock_tree_built 1
load_stage $build/5_3_route.odb
set block [ord::get_db_block]
set spef $build/5_3_route.spef
if {![file exists $spef]} {
    puts "Error: repair: no parasitics at $spef"
    exit 1
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

# Free scan_en and test_mode, whose case analysis in the constraints keeps
# repair_design off their nets, so that their fanout gets buffered too.
# The shift paths' hold is repaired with them free as well.
unset_case_analysis [get_ports {scan_en test_mode}]
report_slack 5_4_repair_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_4_repair_before.rpt

# Note every cell's place and master, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair with margins, since the repair's estimates of the nets that it
# changes are coarser than extraction
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS)

# Lock every cell that the repair left as it was, and legalize the rest
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] location master status
    if {$master ne [[$inst getMaster] getName]} continue
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master status
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
# Pins on which an earlier attempt of this stage stopped without an access
# point (DRT-1231), one a line, as the stage's recipe collects them from the
# router's error: their nets' wires are taken off too. The partition's
# repair of flow commit 5c2efe8 stopped so in its router's second pass, on
# a register's data input, with 13 nets touched.
set access_file $build/5_4_repair_access.txt
if {[file exists $access_file]} {
    set channel [open $access_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
        # The router prints the name as the database holds it, with its
        # brackets escaped
        set pin [string trim $line]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            puts "Error: repair: no cell for the pin $pin in $access_file"
            exit 1
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "Error: repair: no net on the pin $pin in $access_file"
            exit 1
        }
        set net [$iterm getNet]
        dict set touched [$net getName] $net
        puts "Repair: pin $pin without access in an earlier attempt, net [$net getName] touched"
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
puts "Repair: $changed cells added, resized or moved, [dict size $touched] nets touched, $wires wires taken off"
if {$changed == 0} {
    # Nothing to route again: the routed database goes on unchanged
    global_route -end_incremental
    puts "Repair: no cell changed, no routing needed"
    global_connect
    write_db $build/5_4_repair.odb
    exit
}

# Route the touched nets again
global_route -end_incremental -congestion_report_file $reports/5_4_repair_congestion.rpt
detailed_route -output_drc $reports/5_4_repair_drc.rpt -save_guide_updates -verbose 1
set markers 0
if {[file exists $reports/5_4_repair_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/5_4_repair_drc.rpt]]
}
puts "Repair: $markers markers left"

global_connect
write_db $build/5_4_repair.odb
