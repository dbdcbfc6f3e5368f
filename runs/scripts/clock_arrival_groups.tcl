# Clock arrival of the top's clk_core registers on a routed layout at SS,
# grouped by the clock gate above each register (or "free" where none is)
# and by leaf driver, to find the late and early ends of the skew.
# Without SPEF, the placement's estimate is used. Run from the project
# root in the top's settings:
#   SRC=build/rimu_axc/6_final.odb SPEF=build/rimu_axc/6_final.spef \
#       make LEVEL=rimu_axc tcl TCL=runs/scripts/clock_arrival_groups.tcl
source flow/load.tcl
load_stage $::env(SRC)
source flow/rimu_axc.trunk.tcl
set_propagated_clock [all_clocks]
# A routed layout with its extraction, else the placement's estimate
if {[info exists ::env(SPEF)]} {
    read_spef -corner ss $::env(SPEF)
    read_spef -corner ff $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
# Walk from a register's clock pin up to its first clock gate, and name the
# leaf driver and the number of clock stages to the port
proc ancestry {iterm} {
    set leaf ""
    set gate free
    set stages 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach c [$net getITerms] { if {[$c isOutputSignal]} { set driver $c; break } }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        incr stages
        if {$leaf eq ""} { set leaf [$inst getName] }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && $gate eq "free"} { set gate [$inst getName] }
        set in [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set input [$inst findITerm $in]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list $gate $leaf $stages]
}
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [string match ICG* [$master getName]]} continue
    if {[$clk getNet] eq "NULL"} continue
    set name [$inst getName]/CLK
    if {[catch {clock_pin_arrival $name clk_core ss} ss]} continue
    set ff [clock_pin_arrival $name clk_core ff]
    lassign [ancestry $clk] gate leaf stages
    lassign [$inst getLocation] x y
    lappend rows [list $ss $ff $gate $leaf $stages [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getName]]
}
puts "registers [llength $rows]"
# Histogram at SS in 20 ps bins
set bins {}
foreach row $rows { dict incr bins [expr {int([lindex $row 0] / 20) * 20}] }
foreach bin [lsort -integer [dict keys $bins]] { puts [format "ss %4d-%4d ps: %d" $bin [expr {$bin + 20}] [dict get $bins $bin]] }
# Groups by gate: count, min, mean, max at SS
set groups {}
foreach row $rows { dict lappend groups [lindex $row 2] [lindex $row 0] }
set table {}
dict for {gate times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend table [list $gate [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts "gate registers min mean max (ss, ps), by latest"
foreach entry [lsort -real -decreasing -index 4 $table] {
    puts [format "%-50s %6d %7.1f %7.1f %7.1f" {*}$entry]
}
puts "latest 40 registers: ss ff gate leaf stages x y name"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 39] {
    puts [format "%7.1f %7.1f %s %s %d (%.1f, %.1f) %s" {*}$row]
}
puts "earliest 20 registers"
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    puts [format "%7.1f %7.1f %s %s %d (%.1f, %.1f) %s" {*}$row]
}
