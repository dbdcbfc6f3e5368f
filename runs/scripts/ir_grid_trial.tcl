# IR drop of a routed top with its own grid, and with the core's M5 straps
# at another pitch and offset
#
# Reads the layout (IR_ODB), takes each cell's power and each layer's
# resistance from a sign-off run's ir folder (IR_SIGNOFF_IR, the files that
# sign-off wrote for its own analysis), and runs OpenROAD's
# analyze_power_grid fed over all the top M7 straps. With IR_M5_PITCH and
# IR_M5_OFFSET set, it then takes the grid off, builds the top's grid again
# with those M5 straps and analyzes that. For each grid it prints, per logic
# channel between two banks (rows under 8 um wide), the M5 straps over it
# and the farthest row point from a strap. IR_NETS names the nets
# analyzed. Run it with the flow's environment (make's exp target).
source flow/libraries.tcl
set_thread_count $::env(THREADS)
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Powers and resistances of the sign-off run
set channel [open $::env(IR_SIGNOFF_IR)/VDD.tcl]
set text [read $channel]
close $channel
# Each list stands on one line of that script: set ::so::NAME [list ...]
proc signoff_list {text name} {
    set start [string first "set ::so::$name \[list " $text]
    if {$start < 0} {
        puts "Error: no $name in $::env(IR_SIGNOFF_IR)/VDD.tcl"
        exit 1
    }
    set start [expr {$start + [string length "set ::so::$name \[list "]}]
    set end [string first "\n" $text $start]
    return [string range $text $start [expr {$end - 2}]]
}
set watts [signoff_list $text watts]
set ohms [signoff_list $text ohms]
set watts [list {*}$watts]
set ohms [list {*}$ohms]
puts "[expr {[llength $watts] / 2}] cell powers, [expr {[llength $ohms] / 2}] layer resistances"
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

proc channel_report {tag} {
    set block [ord::get_db_block]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < 8000} { lappend segments [list [$box xMin] [$box xMax]] }
    }
    set segments [lsort -unique $segments]
    set straps {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 10000} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set straps [lsort -integer -unique $straps]
    set worst 0
    foreach segment $segments {
        lassign $segment x0 x1
        set inside {}
        foreach x $straps { if {$x >= $x0 && $x <= $x1} { lappend inside $x } }
        if {$inside eq ""} {
            set far [expr {$x1 - $x0}]
        } else {
            set far [expr {max([lindex $inside 0] - $x0, $x1 - [lindex $inside end])}]
            for {set i 1} {$i < [llength $inside]} {incr i} {
                set far [expr {max($far, ([lindex $inside $i] - [lindex $inside [expr {$i - 1}]]) / 2)}]
            }
        }
        set worst [expr {max($worst, $far)}]
        puts "$tag: channel [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um, VDD straps at\
            [lmap x $inside {expr {$x / 1000.0}}], farthest point [expr {$far / 1000.0}] um"
    }
    puts "$tag: farthest channel point from a VDD strap [expr {$worst / 1000.0}] um"
}

proc analyze {tag} {
    global watts
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $watts $name]} {
            psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
            incr count
        }
    }
    puts "$tag: $count cells given their power"
    set_pdnsim_net_voltage -net VDD -voltage 0.7
    set_pdnsim_net_voltage -net VSS -voltage 0
    foreach net $::env(IR_NETS) {
        puts "$tag: IR drop of $net"
        analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/${tag}_$net.csv
    }
}

channel_report layout
analyze layout
if {[info exists ::env(IR_M5_PITCH)]} {
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
    }
    pdngen -reset
    set_voltage_domain -power VDD -ground VSS
    set pitch 5.4
    define_pdn_grid -name core -pins M7
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
        -pitch $::env(IR_M5_PITCH) -offset $::env(IR_M5_OFFSET)
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch [expr {2 * $pitch}] -offset 1.0
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
    add_pdn_connect -grid banks -layers {M4 M5}
    add_pdn_connect -grid banks -layers {M5 M6}
    define_pdn_grid -name partitions -macro -cells rimu_ant -halo {2.0 2.0 2.0 2.0}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
    pdngen
    channel_report trial
    analyze trial
}
exit
