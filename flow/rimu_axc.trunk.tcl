# Top clock trunk and register tree delay

# The trunk takes the register tree's buffer, BUFx16f at the fastest
# threshold. With BUFx12 at the low threshold its eight stages took 367 ps
# at SS to the partition pins, 45 ps a stage, in a clock tree trial.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set delay_master $trunk_master
set trunk_cells {}

# Take the partitions' clock pins off the tree builder's nets
proc trunk_detach {} {
    global partition_clocks
    set partition_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "rimu_ant"} continue
        foreach pin {clk_core clk_rx} {
            set iterm [$inst findITerm $pin]
            lappend partition_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

# Put a cell on the row and site nearest to a point
proc place_on_row {inst x y} {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set width [[$inst getMaster] getWidth]
    set best NULL
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs([$box yMin] - $y) + abs($row_x - $x)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
            set best_x $row_x
        }
    }
    if {$best eq "NULL"} {
        error "no row for [$inst getName]"
    }
    lassign [$best getOrigin] row_x row_y
    set site [[$best getSite] getWidth]
    set x [expr {$row_x + $site * int(($best_x - $row_x) / $site)}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x $row_y
}

proc trunk_buffer {master name x y input} {
    global trunk_cells
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    place_on_row $inst $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend trunk_cells $inst
    return $output
}

proc trunk_point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Late arrival of a clock's rising edge at a pin, in ps
proc clock_pin_arrival {pin_name clock corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
    set times [::clock_arrival::edges $vertex rise max]
    return [expr {1e12 * [dict get $times [list $clock $corner rise]]}]
}

# Build the symmetric two-level trunk from the clk_core port to the four
# partition clock pins, with repeaters at most 90 um apart on each arm.
# A BUFx16f stage at SS costs about 18 ps in the cell and little in 50 um
# of wire, so fewer, longer stages arrive earlier: at most 66 um apart,
# the pins came at 288 ps in a clock tree trial, and at 90 um at 276 ps.
proc trunk_core {} {
    global partition_clocks trunk_master
    set block [ord::get_db_block]
    set pins {}
    foreach entry $partition_clocks {
        lassign $entry iterm net_name
        if {$net_name ne "clk_core"} continue
        lappend pins [list {*}[trunk_point $iterm] $iterm]
    }
    set pins [lsort -real -index 0 $pins]
    if {[llength $pins] != 4} {
        error "trunk: [llength $pins] partition clk_core pins, expected 4"
    }

    # Check the symmetry of the pins about the centre
    lassign [lindex $pins 0] x0 pin_y
    lassign [lindex $pins 1] x1
    lassign [lindex $pins 2] x2
    lassign [lindex $pins 3] x3
    set centre [expr {($x0 + $x3) / 2.0}]
    if {abs(($x1 + $x2) / 2.0 - $centre) > 0.5} {
        error "trunk: partition pins are not symmetric about x = $centre um"
    }
    set trunk_y [expr {$pin_y + 6.0}]

    # Root at the centre, then repeaters out to the middle of each half
    set root [trunk_buffer $trunk_master clk_trunk_root $centre $trunk_y [$block findNet clk_core]]
    foreach side {west east} half [list [expr {($x0 + $x1) / 2.0}] [expr {($x2 + $x3) / 2.0}]] \
        pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
        set arm [expr {$half - $centre}]
        set steps [expr {int(ceil(abs($arm) / 90.0))}]
        set net $root
        for {set step 1} {$step <= $steps} {incr step} {
            set x [expr {$centre + $arm * $step / $steps}]
            set net [trunk_buffer $trunk_master clk_trunk_${side}_$step $x $trunk_y $net]
        }

        # Two equal branches from the middle of the half, one repeater each
        foreach pin $pair branch {0 1} {
            lassign $pin pin_x pin_y iterm
            set x [expr {($half + $pin_x) / 2.0}]
            set leaf [trunk_buffer $trunk_master clk_trunk_${side}_leaf$branch $x $trunk_y $net]
            $iterm connect $leaf
        }
    }
}

# Join each partition's clk_rx pin to its port, which lies just below it
proc trunk_rx {} {
    global partition_clocks
    set block [ord::get_db_block]
    foreach entry $partition_clocks {
        lassign $entry iterm net_name
        if {$net_name eq "clk_core"} continue
        $iterm connect [$block findNet $net_name]
    }
}

# Delay the early side of a clock, its register tree or its partition
# branch, until the top's registers arrive with the partitions' registers,
# so that the partitions' port budgets, which count from their own mean
# arrival, hold at the top as they stand
proc balance_levels {clock partition_pins partition_arrival} {
    global delay_master
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    set port_net [$port getNet]

    # Split the port net's loads into the two sides
    set registers {}
    set partitions {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[string match clk_trunk_* [$inst getName]] || [[$inst getMaster] isBlock]} {
            lappend partitions $iterm
        } else {
            lappend registers $iterm
        }
    }

    # Add buffers next to the early side's loads until the gap would change
    # sign, one at a time, since each buffer also unloads the port net
    set pin [lindex $partition_pins 0]
    set gap [expr {[clock_pin_arrival $pin $clock ss] + $partition_arrival - [mean_clock_arrival $clock ss]}]
    set side [expr {$gap > 0 ? 1 : -1}]
    set count 0
    set step 25.0
    while {$side * $gap > $step / 2.0} {
        if {$count >= 40} {
            error "$clock: the levels do not balance after $count delay buffers"
        }
        incr count
        set net [odb::dbNet_create $block ${clock}_delay$count]
        $net setSigType CLOCK
        if {$side > 0} {
            set loads $registers
        } else {
            set loads $partitions
        }
        lassign [[lindex $loads 0] getAvgXY] ok x y
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        set inst [odb::dbInst_create $block $delay_master ${clock}_delay_buffer$count]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $port_net
        [$inst findITerm Y] connect $net
        if {$side > 0} {
            set registers [list [$inst findITerm A]]
        } else {
            set partitions [list [$inst findITerm A]]
        }
        estimate_parasitics -placement
        set previous $gap
        set gap [expr {[clock_pin_arrival $pin $clock ss] + $partition_arrival - [mean_clock_arrival $clock ss]}]
        set step [expr {max(abs($previous - $gap), 1.0)}]
        puts [format "%s: gap %.1f ps after %d delay buffers" $clock $gap $count]
    }
    set mean [mean_clock_arrival $clock ss]
    puts [format "%s: %d delay buffers, register mean %.1f ps at SS, %.1f ps at FF" \
        $clock $count $mean [mean_clock_arrival $clock ff]]
    foreach pin $partition_pins {
        puts [format "%s: %s at %.1f ps SS, %.1f ps FF" $clock $pin \
            [clock_pin_arrival $pin $clock ss] [clock_pin_arrival $pin $clock ff]]
    }
}

# Legalize the trunk with the rest, which moves a repeater off a tap cell
# by a few sites at most, then hold it in place
proc trunk_build {} {
    global trunk_cells
    trunk_core
    trunk_rx
    detailed_placement
    foreach inst $trunk_cells {
        $inst setPlacementStatus FIRM
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set pins {}
    foreach antenna {0 1 2 3} {
        lappend pins u_ant$antenna/clk_core
    }
    balance_levels clk_core $pins $::env(PARTITION_CORE_ARRIVAL_PS)
    foreach antenna {0 1 2 3} {
        balance_levels clk_rx$antenna u_ant$antenna/clk_rx $::env(PARTITION_RX_ARRIVAL_PS)
    }
    detailed_placement
}

# List the sinks below a clock net, through the tree's buffers and
# inverters, with the clock gates apart
proc tree_sinks {net} {
    set sinks {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match BUF* $name] || [string match *INV* $name]} {
            # Skip the tree builder's dummy loads, which drive nothing
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [tree_sinks $output] more more_gates
            lappend sinks {*}$more
            lappend gates {*}$more_gates
        } elseif {[string match ICG* $name]} {
            lappend gates $inst
        } elseif {![$master isBlock]} {
            lappend sinks $iterm
        }
    }
    return [list $sinks $gates]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean_arrival {iterms clock corner} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_pin_arrival [iterm_name $iterm] $clock $corner]}]
    }
    return [expr {$sum / max([llength $iterms], 1)}]
}

# Put a chain of delay buffers ahead of a group of clock input pins on one
# net, starting at the group's centre
proc delay_pins {iterms count prefix} {
    global group_pad_master pad_count
    set pad_master $group_pad_master
    set block [ord::get_db_block]
    set net [[lindex $iterms 0] getNet]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    for {set step 0} {$step < $count} {incr step} {
        incr pad_count
        set inst [odb::dbInst_create $block $pad_master ${prefix}_buffer$pad_count]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_net$pad_count]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
}

# Split each wide clock net of the builder's above the leaves into groups
# of nearby loads,
# each behind a buffer of its own. The builder's tree ends in nets of 20 to
# 30 leaf buffers over up to 150 um, whose far loads came 90 to 130 ps
# after the driver at SS, and the near ones 30 ps.
proc split_wide_nets {clock master group_size} {
    set block [ord::get_db_block]
    set split 0
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} continue
        if {[llength $loads] <= $group_size} continue
        # Leave the leaves, whose registers lie close together
        set registers 0
        foreach iterm $loads {
            set name [[[$iterm getInst] getMaster] getName]
            if {[string match SDF* $name] || [string match DFF* $name]} {
                incr registers
            }
        }
        if {$registers} continue
        # Order the loads along the strip, then cut them into groups
        set placed {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            lappend placed [list $x $y $iterm]
        }
        set placed [lsort -integer -index 0 $placed]
        set groups [expr {int(ceil(double([llength $placed]) / $group_size))}]
        set per [expr {int(ceil(double([llength $placed]) / $groups))}]
        for {set first 0} {$first < [llength $placed]} {incr first $per} {
            set members [lrange $placed $first [expr {$first + $per - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y
                incr sum_x $x
                incr sum_y $y
            }
            incr added
            set name ${clock}_split_buffer$added
            set inst [odb::dbInst_create $block $master $name]
            place_on_row $inst [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
                [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${clock}_split_net$added]
            $output setSigType CLOCK
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $output
        }
        incr split
    }
    puts [format "%s: %d wide clock nets split behind %d buffers" $clock $split $added]
}

# Take up to count delay buffers of a padded group out again, last first
proc unpad_group {iterms count} {
    set removed 0
    while {$removed < $count} {
        set net [[lindex $iterms 0] getNet]
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || ![string match *_free_delay_buffer* [$driver getName]]} break
        if {[llength [$net getITerms]] != [llength $iterms] + 1} break
        set input [[$driver findITerm A] getNet]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

# Delay the free registers, leaf by leaf, until they arrive with the gated
# registers. The tree builder balances the clock gates' clock pins with the
# free registers, so the gated registers come one gate and its own tree
# later, and they are nine in ten of the registers.
proc pad_free {clock target} {
    set block [ord::get_db_block]
    set steps {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        lassign [tree_sinks [$block findNet $clock]] free
        set leaves {}
        foreach iterm $free {
            dict lappend leaves [[$iterm getNet] getName] $iterm
        }
        set before {}
        dict for {name iterms} $leaves {
            dict set before $name [list $iterms [mean_arrival $iterms $clock ss]]
        }
        set added 0
        set removed 0
        set padded {}
        dict for {name entry} $before {
            lassign $entry iterms mean
            set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 40.0}]
            set count [expr {int(round(($target - $mean) / $step))}]
            if {$count < 0} {
                incr removed [unpad_group $iterms [expr {-$count}]]
                continue
            }
            if {$count == 0} continue
            delay_pins $iterms $count ${clock}_free_delay
            set new_name [[[lindex $iterms 0] getNet] getName]
            dict set padded $new_name [list $count $mean]
            incr added $count
        }
        estimate_parasitics -placement
        set steps {}
        dict for {name entry} $padded {
            lassign $entry count mean
            set loads {}
            foreach iterm [[$block findNet $name] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            set now [mean_arrival $loads $clock ss]
            dict set steps $name [expr {max(($now - $mean) / $count, 5.0)}]
        }
        puts [format "%s: pass %d added %d delay buffers ahead of %d free register leaves, removed %d, target %.1f ps" \
            $clock $pass $added [dict size $padded] $removed $target]
    }
}

# Put a chain of delay buffers ahead of a clock input pin
proc delay_pin {iterm count prefix} {
    global pad_master pad_count
    set block [ord::get_db_block]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    $iterm disconnect
    for {set step 0} {$step < $count} {incr step} {
        incr pad_count
        set inst [odb::dbInst_create $block $pad_master ${prefix}_buffer$pad_count]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_net$pad_count]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
    }
    $iterm connect $net
}

# Delay each clock gate until its registers arrive with the free ones
# The tree builder balances a gate's clock pin, not the registers behind
# it, so gated registers came out up to 120 ps ahead of the free ones,
# and the gates' enables, which are timed at the gate, lost as much.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_tag]
# A free register leaf spans up to 115 um; its chain's last buffer drives
# it, and at BUFx2 that wire alone took 90 ps at SS
set group_pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$primary_tag]
set pad_count 0

# Move a clock gate's clock pin one level up its tree, taking out a padding
# buffer that is then left without a load
proc climb_gate {gate} {
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    set upper [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    if {[llength [$net getITerms]] == 1 && [string match *_gate_delay_buffer* [$driver getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return 1
}

proc pad_gates {clock {climb 0}} {
    set block [ord::get_db_block]
    lassign [tree_sinks [$block findNet $clock]] free gates
    estimate_parasitics -placement
    set target [mean_arrival $free $clock ss]
    puts [format "%s: %d free registers at %.1f ps, %d clock gates" \
        $clock [llength $free] $target [llength $gates]]

    # Pad twice, the second time with each gate's own step delay
    set steps {}
    foreach gate $gates {
        dict set steps [$gate getName] 20.0
    }
    for {set pass 1} {$pass <= 2} {incr pass} {
        # Measure every gate before any edit, which would retime the design
        set before {}
        foreach gate $gates {
            lassign [tree_sinks [[$gate findITerm GCLK] getNet]] sinks
            if {![llength $sinks]} continue
            dict set before [$gate getName] [list $gate $sinks [mean_arrival $sinks $clock ss]]
        }

        set added 0
        set late 0
        set climbed 0
        set padded {}
        dict for {name entry} $before {
            lassign $entry gate sinks mean
            set step [dict get $steps $name]
            set gap [expr {$target - $mean}]
            set count [expr {int(round($gap / $step))}]
            if {$count > 0} {
                delay_pin [$gate findITerm CLK] $count ${clock}_gate_delay
                dict set padded $name $count
                incr added $count
            } elseif {$gap < -$step} {
                incr late
                if {$climb} {
                    incr climbed [climb_gate $gate]
                }
            }
        }

        # Take each padded gate's step delay from what its chain gave
        estimate_parasitics -placement
        dict for {name count} $padded {
            lassign [dict get $before $name] gate sinks mean
            set now [mean_arrival $sinks $clock ss]
            dict set steps $name [expr {max(($now - $mean) / $count, 5.0)}]
        }
        puts [format "%s: pass %d added %d delay buffers, %d gates later than the free registers, %d moved up" \
            $clock $pass $added $late $climbed]
    }
}

# Repair the clock slew at the registers. Sign-off limits the slew at each
# register's and bank's clock pin to 60 ps at TT; the routed top of flow
# commit fbef1f6 had 47 pins over it (185 ps at u_regport.request_data[2]).
# A reading of that layout at SS put the registers over it at the far ends
# of clk_reg leaves (8 registers over 74 x 64 um behind one BUFx16f) and of
# the padding's BUFx4f chains, whose last buffer drives a free register leaf
# of up to 108 um. Each net whose worst register or bank clock pin misses
# the limit at SS on the placement's estimate gets a stronger driver, up to
# the tree's BUFx16f. With split set, the registers of a net that BUFx16f
# still misses are cut in two by their places (two-means), and each group
# moves behind a BUFx16f of its own at its centre; a group can be cut again
# in a later round. Clock gates, buffers and
# partition pins stay on their net: in a clock tree trial that moved them
# too, the gates behind the new buffers came late and the skew rose from
# 106 to 219 ps at SS. The trunk is left as built.
proc clock_register_loads {loads} {
    set registers {}
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[string match BUF* $name] || [string match *INV* $name] || [string match ICG* $name]} continue
        if {[$master getName] eq "rimu_ant"} continue
        lappend registers $iterm
    }
    return $registers
}

proc clock_load_slew {loads} {
    set worst 0.0
    foreach iterm $loads {
        set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
    }
    return $worst
}

proc repair_clock_slew {limit split} {
    global trunk_master trunk_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sizes {BUFx2 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
    set upsized 0
    set added 0
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set changed 0
        set over 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver NULL
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    lappend loads $iterm
                }
            }
            if {$driver eq "NULL" || $driver in $trunk_cells} continue
            set name [[$driver getMaster] getName]
            if {![string match BUF* $name]} continue
            set registers [clock_register_loads $loads]
            if {![llength $registers] || [clock_load_slew $registers] <= $limit} continue
            incr over
            # A stronger buffer of the same threshold first
            set at [lsearch $sizes [lindex [split $name _] 0]]
            if {$at >= 0 && $at < [llength $sizes] - 1} {
                set vt [lindex [split $name _] end]
                set stronger [$db findMaster [lindex $sizes [expr {$at + 1}]]_ASAP7_75t_$vt]
                if {$stronger ne "NULL"} {
                    $driver swapMaster $stronger
                    incr upsized
                    incr changed
                    continue
                }
            }
            if {!$split || [llength $registers] < 2} continue
            # Two-means on the registers' places, seeded by the two
            # registers farthest apart along the net's longer side
            set points {}
            foreach iterm $registers {
                lassign [$iterm getAvgXY] ok x y
                lappend points [list $x $y $iterm]
            }
            set box [$net getTermBBox]
            set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
            set sorted [lsort -integer -index $axis $points]
            set centres [list [lrange [lindex $sorted 0] 0 1] [lrange [lindex $sorted end] 0 1]]
            for {set step 0} {$step < 8} {incr step} {
                set groups {{} {}}
                foreach point $points {
                    lassign $point x y
                    set best 0
                    set best_d -1
                    foreach c $centres index {0 1} {
                        lassign $c cx cy
                        set d [expr {abs($x - $cx) + abs($y - $cy)}]
                        if {$best_d < 0 || $d < $best_d} {
                            set best $index
                            set best_d $d
                        }
                    }
                    lset groups $best [concat [lindex $groups $best] [list $point]]
                }
                set centres {}
                foreach group $groups {
                    set sx 0
                    set sy 0
                    foreach point $group {
                        incr sx [lindex $point 0]
                        incr sy [lindex $point 1]
                    }
                    set n [expr {max([llength $group], 1)}]
                    lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
                }
            }
            # The group whose centre lies farther from the driver; a net whose
            # loads are all registers of that group is left as it is
            lassign [$driver getLocation] dx dy
            set far -1
            set far_d -1
            foreach c $centres index {0 1} {
                lassign $c cx cy
                set d [expr {abs($dx - $cx) + abs($dy - $cy)}]
                if {$d > $far_d && [llength [lindex $groups $index]]} {
                    set far $index
                    set far_d $d
                }
            }
            set group [lindex $groups $far]
            if {[llength $group] == [llength $registers] && [llength $registers] == [llength $loads]} continue
            # Put each group behind a buffer of its own, so that neither
            # comes a stage behind the other: with the far group alone
            # buffered, one gate's 41 registers spread over 64 ps at SS
            foreach index {0 1} {
                set group [lindex $groups $index]
                if {![llength $group]} continue
                incr added
                set buffer [odb::dbInst_create $block $trunk_master clock_slew_buffer$added]
                lassign [lindex $centres $index] cx cy
                place_on_row $buffer [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]
                $buffer setPlacementStatus PLACED
                set output [odb::dbNet_create $block clock_slew_net$added]
                $output setSigType CLOCK
                foreach point $group {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $output
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $output
            }
            incr changed
        }
        puts [format "clock slew: round %d, %d clock nets with registers over %.0f ps at SS, %d drivers upsized and %d buffers added so far" \
            $round $over $limit $upsized $added]
        if {$changed == 0} break
    }
}
