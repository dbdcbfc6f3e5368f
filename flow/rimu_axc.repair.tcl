# Top post-route repair and final detailed route

# The top's route stage is a probe: one router pass (ROUTE_PASSES), whose
# wires are extracted (flow/extract.tcl) and judged here. This stage
# repairs slew, capacitance and fanout, then setup in the functional mode,
# then hold, on those extracted wires, legalizes the new cells with every
# other cell locked, takes every signal and clock wire off and routes the
# whole top again from its guides with no pass limit.
#
# Why not route only the touched nets: on the top of commit 9343ef1, the
# repair of a converged route added 928 slew and 862 hold buffers, and the
# router, started on the routed block with those nets' wires taken off, ran
# its first pass over the whole top (25 minutes at 10 threads) and left
# 21,017 violations, more than its first pass from an empty block (16,591),
# then 2,302 after its second pass, and then stopped on a pin without access
# (DRT-1231) on a scan enable net that the repair had not touched. A route
# from the guides alone starts from pins that no old wire blocks.
#
# With REPAIR_ROUNDS = 2 (flow/rimu_axc.mk) the stage runs twice: the
# second round judges the first round's converged route, and routes again
# only what it changes (REPAIR_REROUTE=touched, below). The layout of flow
# commit fbef1f6, repaired on its probe route alone, met setup and hold on
# the repair's estimates (+2.1 ps and +2.0 ps) and missed them at sign-off
# by 42.8 ps at SS and 29.3 ps at FF, with 285 slew pins, since the probe's
# wires, one router pass with 17,317 markers, are a poor model of the final
# ones. REPAIR_INPUT and REPAIR_OUTPUT name the stage read and written.
source flow/load.tcl

set input [expr {[info exists ::env(REPAIR_INPUT)] ? $::env(REPAIR_INPUT) : "5_3_route"}]
set output [expr {[info exists ::env(REPAIR_OUTPUT)] ? $::env(REPAIR_OUTPUT) : "5_4_repair"}]
# How the round routes its changes. "all": every signal and clock wire is
# taken off and the whole top is routed again from its guides (the first
# round, on the probe's one-pass wires). "touched": only the wires of the
# nets on cells that the round adds, resizes or moves, and on the cells that
# abut them in their row, are taken off and routed again (the second
# round); the other nets keep their extracted wires, except those that the
# router moves to clear its markers. On the routed partition (a trial of
# this script at flow commit 56c2f14 with its local changes), 9 cells
# changed, 49 nets were touched, and 219 of 31,552 wires changed; the
# repair's estimate and the routed extraction agreed within 0.5 ps of
# setup at SS and hold at FF. The second round of flow commit 21599ac,
# routed again whole, lost 56 ps of setup and 20 ps of hold between its
# estimate and its route (runs/top_run_21599ac.rst), since every net got a
# new wire.
set reroute [expr {[info exists ::env(REPAIR_REROUTE)] ? $::env(REPAIR_REROUTE) : "all"}]
if {$reroute ni {all touched}} {
    puts "Error: repair: REPAIR_REROUTE is '$reroute', not all or touched"
    exit 1
}
# Clock slew limit at SS in ps for the clock drivers' repair on the routed
# wires, 0 for none (see repair_routed_clock_slew)
set clock_slew_limit [expr {[info exists ::env(REPAIR_CLOCK_SLEW_PS)] ? $::env(REPAIR_CLOCK_SLEW_PS) : 0}]
puts "Repair: $input to $output, rerouting $reroute, clock slew limit $clock_slew_limit ps"
set ::clock_tree_built 1
load_stage $build/$input.odb
set block [ord::get_db_block]
set spef $build/$input.spef
if {![file exists $spef]} {
    puts "Error: repair: no parasitics at $spef"
    exit 1
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

# Free scan_en and test_mode, whose case analysis in the constraints keeps
# repair_design off their nets, so that their fanout gets buffered too
unset_case_analysis [get_ports {scan_en test_mode}]
report_slack ${output}_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${output}_before.rpt

# Note every cell's place and master, to lock those that the repair leaves
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Upsize the buffer that drives a clock net whose loads' slew on the routed
# wires exceeds the limit at SS, one size a round. The clock tree stage met
# the same limit on the placement's estimate; on the routed top of flow
# commit 21599ac, 6 clock pins had 122.9 ps at TT against sign-off's 60 ps.
# The top's tree and trunk buffers are BUFx16f, one size below the largest.
proc repair_routed_clock_slew {limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set over 0
    set upsized {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$driver eq "NULL" || $worst <= $limit} continue
        incr over
        set name [[$driver getMaster] getName]
        set at [lsearch $sizes [lindex [split $name _] 0]]
        if {$at < 0 || $at == [llength $sizes] - 1} {
            puts [format "Repair: clock net %s %.1f ps at SS, driver %s %s left" \
                [$net getName] $worst [$driver getName] $name]
            continue
        }
        set vt [lindex [split $name _] end]
        set stronger [$db findMaster [lindex $sizes [expr {$at + 1}]]_ASAP7_75t_$vt]
        if {$stronger eq "NULL"} continue
        puts [format "Repair: clock net %s %.1f ps at SS, driver %s %s to %s" \
            [$net getName] $worst [$driver getName] $name [$stronger getName]]
        lappend upsized [list $driver $stronger]
    }
    # Swap after the survey, so that one upsizing does not hide another
    foreach pair $upsized {
        lassign $pair driver stronger
        replace_cell [$driver getName] [$stronger getName]
    }
    puts "Repair: $over clock nets over $limit ps at SS, [llength $upsized] drivers upsized"
}

global_route -start_incremental
if {$clock_slew_limit > 0} {
    repair_routed_clock_slew $clock_slew_limit
}
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
# Setup in the functional mode only, as at global routing, since with
# scan_en free the scan inputs' head wires are timed at the functional period
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_passes $::env(GR_SETUP_PASSES)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS)
report_slack ${output}_estimate

# Lock every cell that the repair left as it was, and legalize the rest
# A resized cell that the clock tree stage fixed (FIRM: the trunk and the
# tree's buffers) is freed for the legalization and fixed again after it:
# left FIRM, the larger clock drivers of the second round stayed over their
# neighbours (DPL-0033 on 16 cells, flow commit 0569ad4)
set locked {}
set refirm {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] location master status
    if {$master ne [[$inst getMaster] getName]} {
        if {$status eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend refirm $inst
        }
        continue
    }
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $refirm {
    $inst setPlacementStatus FIRM
}
puts "Repair: [llength $refirm] resized fixed cells legalized and fixed again"
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master status
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    incr changed
}
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master status
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    lappend changed_insts $inst
}

# The nets whose wires are taken off
set touched [dict create]
if {$reroute eq "all"} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
} else {
    # The changed cells and the cells that abut them in their row, since a
    # new neighbour can take an old wire's pin access point, and the router
    # then stops on that pin (DRT-1231)
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set reach [expr {int(0.2 * [$block getDbUnitsPerMicron])}]
    set neighbours 0
    set nets_of {}
    foreach inst $changed_insts {
        lappend nets_of $inst
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x0 x1 other
            if {$other eq $inst} continue
            if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
            lappend nets_of $other
            incr neighbours
        }
    }
    foreach inst $nets_of {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    puts "Repair: $neighbours row neighbours of the changed cells"

    # Pins on which an earlier attempt of this round stopped without an
    # access point (DRT-1231), one a line, as the stage's recipe collects
    # them from the router's error: their nets' wires are taken off too.
    # The second round of flow commit a42601d stopped so in its router's
    # third pass, on a scan input whose cell no change had touched.
    set access_file $build/${output}_access.txt
    if {[file exists $access_file]} {
        set channel [open $access_file]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        foreach line $lines {
            # The router prints the name as the database holds it, with
            # its brackets escaped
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
}

# Guides for the nets that the repair changed; the others keep theirs
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

set wires 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "Repair: $changed cells added, resized or moved; [dict size $touched] nets touched, $wires wires taken off"
if {[info exists ::env(REPAIR_STOP_BEFORE_ROUTE)]} {
    write_db $build/${output}_unrouted.odb
    exit
}
detailed_route -output_drc $reports/${output}_drc.rpt -save_guide_updates -verbose 1
set markers 0
if {[file exists $reports/${output}_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/${output}_drc.rpt]]
}
puts "Repair: $markers markers left"

global_connect
write_db $build/$output.odb
