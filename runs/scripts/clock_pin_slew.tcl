# Clock slew at the registers' and banks' clock pins of a top layout
#
# Loads SLEW_ODB with the flow's libraries and constraints, times it on the
# placement's estimate or, with SLEW_SPEF set, on that extraction at both
# corners, and counts the register and bank clock pins (not those of clock
# gates, buffers or partitions) whose slew exceeds SLEW_LIMIT_PS, the worst
# of both corners and both edges (OpenSTA's slew_max, the slow corner's).
# It lists the nets that hold them, worst first. Run it with the flow's
# environment (make's exp target).
source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(SLEW_ODB)
if {[info exists ::env(SLEW_SPEF)]} {
    foreach corner {ss ff} { read_spef -corner $corner $::env(SLEW_SPEF) }
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set limit $::env(SLEW_LIMIT_PS)
set block [ord::get_db_block]
set pins 0
set over 0
set nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[string match BUF* $name] || [string match *INV* $name] || [string match ICG* $name] || $name eq "rimu_ant"} continue
        incr pins
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            incr over
            set key [$net getName]
            dict set nets $key [expr {[dict exists $nets $key] ? max([dict get $nets $key], $slew) : $slew}]
        }
    }
}
puts [format "clock pins of registers and banks: %d; over %.0f ps at SS: %d on %d nets" $pins $limit $over [dict size $nets]]
set list {}
dict for {key value} $nets { lappend list [list $key $value] }
foreach entry [lsort -real -decreasing -index 1 $list] {
    puts [format "  %-60s worst %.1f ps" {*}$entry]
}
exit
