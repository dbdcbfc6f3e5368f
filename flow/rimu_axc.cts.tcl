# Top clock tree and timing repair

source flow/load.tcl

load_stage $build/4_place.odb
set block [ord::get_db_block]
source flow/rimu_axc.trunk.tcl

# Drop the writers' placement regions, which have served placement. Clock
# buffers join no group, and inside a band legalization can't move them out
# (DPL-0036 on 39 buffers of a writer's gated clock).
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Take the banks off the tree builder's nets. It would clock them from a
# macro tree well ahead of the registers; each gets its own buffer beside
# its clock pin once the register tree is built.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    lappend bank_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}

# Take the partitions' clock pins off for the trunk
trunk_detach

# Give each clock gate the three-times drive at the fastest threshold. The
# clock gate wrapper's one-times gate took 75 ps at SS to drive its own
# tree's root buffer, and set the latest registers.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "clock gates: $gate_count at [$gate_master getName]"

# Build the register tree of BUFx16f buffers at the fastest threshold,
# balancing the gates' clock pins with the free registers and leaving
# the gates' own trees out of the balance (-no_insertion_delay). With the
# gates' trees in the balance, the builder put a chain of eleven delay
# buffers (290 ps at SS) at the root ahead of the free registers and as
# many ahead of the gates, and the registers came at 620 to 725 ps.
set clock_buffer BUFx16f_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]
split_wide_nets clk_core [[ord::get_db] findMaster $clock_buffer] 8
detailed_placement

# Follow a clock net up through the tree's buffers to the net they start from
proc tree_root {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Take the gated registers' mean arrival as the registers' target. Nine in
# ten registers are behind a clock gate, one gate and its own tree later
# than the gates' clock pins and the free registers, which the builder
# balances.
proc gated_registers {clock} {
    lassign [tree_sinks [[ord::get_db_block] findNet $clock]] free gates
    set gated {}
    foreach gate $gates {
        lassign [tree_sinks [[$gate findITerm GCLK] getNet]] sinks
        lappend gated {*}$sinks
    }
    return $gated
}
estimate_parasitics -placement
set register_target [mean_arrival [gated_registers clk_core] clk_core ss]
lassign [tree_sinks [$block findNet clk_core]] free
puts [format "clk_core: free registers at %.1f ps, gated registers at %.1f ps at SS" \
    [mean_arrival $free clk_core ss] $register_target]

# Hang each bank on a buffer beside its clock pin, fed from the tree net
# that clocks it a little ahead of the registers. The banks' inputs need
# 50 ps of hold, and a bank behind the registers costs a hold buffer on
# every address and data pin. Start one level above the nearest leaf of
# its clock and climb while the bank is late.
set bank_lead 30.0
set banks {}
set count 0
foreach entry $bank_clocks {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] ok bank_x bank_y
    set best NULL
    set best_distance 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set flops 0
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            } elseif {[string match SDFH* [[[$candidate getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops == 0 || $driver eq "NULL"} continue
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        if {[[tree_root $net] getName] ne $net_name} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no leaf of $net_name for bank [[$iterm getInst] getName]"
    }
    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clk_bank_buffer$count]
    place_on_row $buffer [ord::dbu_to_microns $bank_x] [ord::dbu_to_microns $bank_y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clk_bank$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend banks [list $iterm $buffer]
}

# Pad the early banks and move the late ones up their tree until each is
# within 10 ps after and 20 ps ahead of its target
proc trim_banks {banks target} {
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set late {}
        set early {}
        foreach bank $banks {
            lassign $bank iterm buffer
            set arrival [clock_pin_arrival [iterm_name $iterm] clk_core ss]
            if {$arrival >= $target + 10.0} {
                lappend late $buffer
            } elseif {$arrival <= $target - 20.0} {
                lappend early [list $buffer [expr {int(round(($target - $arrival) / 25.0))}]]
            }
        }
        set padded 0
        foreach entry $early {
            lassign $entry buffer pads
            delay_pin [$buffer findITerm A] $pads clk_bank_delay
            incr padded $pads
        }
        set moved 0
        foreach buffer $late {
            set input [[$buffer findITerm A] getNet]
            set driver NULL
            foreach candidate [$input getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[$driver findITerm A] getNet]
            incr moved
        }
        puts [format "banks: round %d, target %.1f ps, %d banks moved up a level, %d delay buffers added" \
            $round $target $moved $padded]
        if {$moved == 0 && $padded == 0} break
    }
}
trim_banks $banks [expr {$register_target - $bank_lead}]
foreach bank $banks {
    lassign $bank iterm buffer
    puts [format "%s: %.1f ps" [iterm_name $iterm] [clock_pin_arrival [iterm_name $iterm] clk_core ss]]
}

# Delay the free registers, then the clock gates, to the target, after the
# banks, whose feeds load the register tree: hung after the free registers
# were padded, they made some 90 ps later than the rest.
pad_free clk_core $register_target
pad_gates clk_core

# Build the trunk and balance the levels
trunk_build

# Order the scan chains by leaf of the built tree
source flow/restitch.tcl

# Time the built tree with the port budgets it gives. Leave scan_en and
# test_mode free, so that hold repair covers the shift paths and the test
# inputs' nets are repaired: under case analysis the routed top had 1.44 ns
# of slew on the ring write gates' SE pins.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# Repair the tree's clock slew (see repair_clock_slew) ahead of the second
# alignment, which then takes up the arrivals that it moves. The limit is
# sign-off's 60 ps at TT, taken at SS on the placement's estimate.
set clock_slew_limit 60.0
repair_clock_slew $clock_slew_limit 1

# Align the clock gates again, padding the early ones and moving the late
# ones up their tree. The trunk's balancing and repair_design's buffers on
# long gated clock nets move whole gated branches after the first padding:
# 35 gates then came more than 20 ps after the free registers, among them
# the merge registers' gates, whose registers were clocked 125 ps after the
# output stage's.
estimate_parasitics -placement
set register_target [mean_arrival [gated_registers clk_core] clk_core ss]
pad_free clk_core $register_target
pad_gates clk_core 1
trim_banks $banks [expr {$register_target - $bank_lead}]

# The second alignment's delay buffers drive whole leaves again: give a
# driver that misses the slew limit a stronger size
repair_clock_slew $clock_slew_limit 0

# Pad the gates that the second alignment left early once more, without
# climbing. A gate that climbed twice, as antenna[0]'s merge gate did, can
# overshoot: its 128 registers came at 517 ps at SS against the free
# registers' 564 ps, and set the skew's early end.
pad_gates clk_core 0

# Legalize the tree's cells and hold them in place, so that the hold
# buffers, which crowd the bank channels, do not push the trimmed leaves
# away from their registers
detailed_placement
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
}
estimate_parasitics -placement
report_slack 5_1_cts_before_repair
report_clock_latency -digits 1 > $reports/5_1_cts_clock_before_repair.rpt
if {[info exists ::env(CTS_STOP_BEFORE_REPAIR)]} {
    write_db $build/5_1_cts_before_repair.odb
    exit
}

# Repair setup, then hold at both corners with a margin for the 4 to 6 ps
# that a partition loses inside the top. Before the chains were ordered by
# leaf, 7,316 endpoints missed hold after the tree, among them about 1,700
# bank pins, which need 50 ps of hold, and 3,300 scan inputs: more buffers
# than the default cap of a fifth of the instances allows.
# Repair setup in the functional mode only, since with scan_en free the
# scan inputs' head wires are timed at the functional period
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 60
detailed_placement
optimize_mirroring
check_placement -verbose

# Report slack, skew and insertion delay
estimate_parasitics -placement
report_slack 5_1_cts
set clock_report $reports/5_1_cts_clock.rpt
report_clock_latency -digits 1 > $clock_report
report_clock_skew -digits 1 >> $clock_report
set channel [open $clock_report a]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach corner {ss ff} {
        puts $channel [format "%s %s: mean register clock arrival %.1f ps" \
            $name $corner [mean_clock_arrival $name $corner]]
    }
}
foreach antenna {0 1 2 3} {
    foreach corner {ss ff} {
        puts $channel [format "u_ant%d/clk_core %s: arrival %.1f ps" $antenna $corner \
            [clock_pin_arrival u_ant$antenna/clk_core clk_core $corner]]
    }
}
close $channel
puts [exec cat $clock_report]
report_design_area

global_connect
write_db $build/5_1_cts.odb
