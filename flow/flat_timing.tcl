# Flat timing across the hierarchy

set failures 0

# Stop on an input that cannot be judged
proc give_up {message} {
    puts "FAIL  $message"
    puts "FAIL: flat timing not judged"
    exit 1
}

# Report one finding and count a failure
proc judge {passed label detail} {
    global failures
    if {$passed} {
        puts "ok    $label: $detail"
    } else {
        puts "FAIL  $label: $detail"
        incr failures
    }
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_PARTITION FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST
        FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC FLAT_REPORT FLAT_SLACK_MIN_PS FLAT_CROSSING_PS FLAT_CLOCKS
        FLAT_REFERENCE FLAT_GATE_DIR MACROS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "setting $name is missing"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
if {$corner ni {ss ff}} {
    give_up "corner $corner is neither ss nor ff"
}
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
    give_up "clocks $::env(FLAT_CLOCKS) are neither propagated nor ideal"
}
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
    if {![file exists $::env($name)]} {
        give_up "$::env($name) does not exist"
    }
}
puts "Flat timing of $top, mode $mode, corner $corner, clocks $::env(FLAT_CLOCKS), port reference over $::env(FLAT_REFERENCE) registers"

# Read the kit's Liberty of the corner. The partition's own timing views
# stay out, so that it is timed from its netlist.
source flow/libraries.tcl
source flow/clock_gates.tcl
set kit_corner [string toupper $corner]
suppress_msg 1212
suppress_msg 1111

# Read the clock gates from copies whose clock arc holds at any SE. With the
# kit's view and test_mode held at 1, as in the shift mode, no rising edge
# passes a gate, and every register behind one goes untimed.
set gate_libs {}
foreach file [concat [cell_libs $kit_corner] $macro_libs] {
    if {[string match *_SEQ_* [file tail $file]]} {
        set copy [file normalize [file join $::env(FLAT_GATE_DIR) [file tail $file]]]
        if {[catch {write_gate_liberty $file $copy} gates]} {
            give_up $gates
        }
        puts "Wrote $copy, [llength $gates] clock gates made unconditional"
        lappend gate_libs $copy
        set file $copy
    }
    puts "Reading $file"
    read_liberty $file
}
if {[llength $gate_libs] == 0} {
    give_up "no cell Liberty of the corner holds the clock gates"
}

# Link the top with the partition's netlist
puts "Reading $::env(FLAT_PARTITION_NETLIST)"
read_verilog $::env(FLAT_PARTITION_NETLIST)
puts "Reading $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top
set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
        lappend instances [get_full_name $cell]
    }
}
if {[llength $instances] == 0} {
    give_up "$top holds no instance of $partition"
}
foreach instance $instances {
    set inside [llength [get_cells -quiet $instance/*]]
    if {$inside == 0} {
        give_up "$instance is not linked to the netlist of $partition"
    }
    puts "$instance: $partition with $inside cells"
}

# Refuse black boxes, which would drop their paths, and clock gates linked
# to a kit view. Tap and fill cells have no timing view, so they may stay
# in a netlist.
set unknown {}
set physical 0
set gate_count 0
set stock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {![$cell is_leaf]} continue
    set reference [get_property $cell ref_name]
    set liberty_cell [$cell liberty_cell]
    if {$liberty_cell eq "NULL"} {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
            incr physical
        } else {
            dict incr unknown $reference
        }
    } elseif {[string match ICG* $reference]} {
        incr gate_count
        if {[get_property [$liberty_cell liberty_library] filename] ni $gate_libs} {
            dict incr stock_gates $reference
        }
    }
}
if {[dict size $unknown] > 0} {
    give_up "cells without a timing view: [lrange $unknown 0 19]"
}
if {[dict size $stock_gates] > 0} {
    give_up "clock gates linked to a view without the mend: $stock_gates"
}
puts "$physical tap and fill cells without a timing view left out"
puts "$gate_count clock gates, every one from a mended copy"

# Port budgets count from the register nearest the mean clock arrival of its
# clock (at_mean_arrival, from the helper that the SDC sources). Sign-off
# reads each partition and each bank as a macro, so its mean takes the top's
# own registers alone. Flat, the helper would average the partitions'
# registers too: 108 ps ahead of the top's ingress registers at FF on the
# receive clocks. With FLAT_REFERENCE=top, each time the SDC loads the
# helper, its register list is cut here to the registers outside the
# partition copies and the macros, so that the ports keep sign-off's
# reference; FLAT_REFERENCE=all keeps every register.
set reference_set $::env(FLAT_REFERENCE)
if {$reference_set ni {top all}} {
    give_up "reference $reference_set is neither top nor all"
}
set helper_loads 0
set register_cuts {}
proc flat_top_registers {latencies} {
    global instances register_cuts
    set macro_cells $::env(MACROS)
    set kept {}
    dict for {clock pins} $latencies {
        set cut 0
        dict for {pin corners} $pins {
            set name [sta::get_full_name $pin]
            set inside [expr {[get_property [$pin instance] ref_name] in $macro_cells}]
            foreach instance $instances {
                if {[string match "$instance/*" $name]} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                incr cut
            } else {
                dict set kept $clock $pin $corners
            }
        }
        dict set register_cuts $clock [list [dict size $pins] $cut]
    }
    return $kept
}
proc flat_cut_helper {command code result operation} {
    global helper_loads
    if {$code != 0 || ![string match "*signoff/sdc.tcl" [lindex $command end]]} return
    if {[info commands ::clock_arrival::latencies] eq ""} {
        give_up "the helper loaded by $command has no ::clock_arrival::latencies"
    }
    # The helper defines its procedures anew at each load
    catch {rename ::clock_arrival::every_latency {}}
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
        return [flat_top_registers [every_latency $skip]]
    }
    incr helper_loads
}
if {$reference_set eq "top"} {
    trace add execution source leave flat_cut_helper
}

# Annotate the wires of the top and of each partition copy ahead of the
# constraints, as sign-off reads them, so that the SDC picks its port
# reference registers on the routed arrivals. With the wires read after the
# SDC, the shift mode's reference of clk_core at FF fell on
# u_frame.strobe's own register, and its input frm_strobe missed hold by
# 13.6 ps against that register's late arrival (top run of flow commit
# 1d9fe3f), where sign-off's reference, taken on the wires, met it. Read
# each SPEF once: a second read_spef after timing doubles the wire
# capacitance of the partition's nets.
puts "Reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
    puts "Reading $::env(FLAT_PARTITION_SPEF) into $instance"
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Read the constraints with the tree's clocks
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
puts "Reading $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
if {$reference_set eq "top"} {
    trace remove execution source leave flat_cut_helper
    if {$helper_loads == 0 || [dict size $register_cuts] == 0} {
        give_up "$::env(FLAT_SDC) took no port reference from the mean-arrival helper, so FLAT_REFERENCE=top has nothing to cut"
    }
    dict for {clock counts} $register_cuts {
        lassign $counts every cut
        puts [format "Port reference of %s: %d of %d registers left out (partition copies and macros)" \
            $clock $cut $every]
    }
}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        puts "Port reference of $clock ($reference_set registers): $label"
    }
}

# Each partition bounds its crossings between clk_rx and clk_core to one
# core period of data path and leaves their hold unchecked, in its own
# constraints of both modes. The top's constraints name no such crossing,
# since only the partitions hold one, so each copy's receive clock gets the
# partition's exceptions here, or flat timing reads them as paths between
# related clocks.
set rx_clocks [get_clocks -quiet clk_rx*]
if {[llength $rx_clocks] == 0} {
    give_up "no receive clock clk_rx* in $::env(FLAT_SDC)"
}
foreach clock $rx_clocks {
    set_max_delay $::env(FLAT_CROSSING_PS) -ignore_clock_latency -from $clock -to [get_clocks clk_core]
    set_max_delay $::env(FLAT_CROSSING_PS) -ignore_clock_latency -from [get_clocks clk_core] -to $clock
    set_false_path -hold -from $clock -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to $clock
}
puts "Partition crossing exceptions on [llength $rx_clocks] receive clocks, $::env(FLAT_CROSSING_PS) ps"

# Count drivers without full parasitics. The tree's dummy loads drive no
# net, and the report lists them too, so count only drivers with a load.
proc loaded {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $load is_hierarchical]} {
            return 1
        }
    }
    return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "cannot read the parasitic annotation report:\n$annotation"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        give_up "cannot find driver $name of the parasitic annotation report"
    }
    if {[loaded $pin]} {
        lappend missing $name
    }
}
foreach name [lrange $missing 0 9] {
    puts "      no parasitics at $name"
}
judge [expr {[llength $missing] == 0}] "parasitics $mode $corner" \
    "[llength $missing] loaded drivers without full parasitics (limit 0); $unannotated unannotated and $partial partially annotated in all"

# Slack and total negative slack
puts "Timing the flat design"
set limit $::env(FLAT_SLACK_MIN_PS)
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e20} {
        give_up "no $check slack in $mode at $corner"
    }
    judge [expr {$worst >= $limit}] "$check $mode $corner" \
        [format "WNS %.1f ps, TNS %.1f ps (limit %.1f ps)" $worst $total $limit]
}

# Count the registers that no path reaches, behind a clock gate or not
set untimed [untimed_registers]
foreach name [lrange $untimed 0 9] {
    puts "      untimed register $name"
}
judge [expr {[llength $untimed] == 0}] "registers $mode $corner" \
    "[llength $untimed] of [llength [all_registers]] registers without a timed data pin (limit 0)"

# Worst paths
file mkdir [file dirname $::env(FLAT_REPORT)]
sta::redirect_file_begin $::env(FLAT_REPORT)
puts "Flat timing of $top, mode $mode, corner $corner, clocks $::env(FLAT_CLOCKS), port reference over $reference_set registers"
puts "$unannotated drivers unannotated, $partial partially, [llength $missing] of them with a load"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min -fields {slew capacitance fanout}

# Show the output register's load enable from fft_ready, the one input that
# is not registered
puts "\nPaths from fft_ready"
report_checks -path_delay max -from [get_ports fft_ready] -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -from [get_ports fft_ready] -fields {slew capacitance fanout}
sta::redirect_file_end
puts "Wrote $::env(FLAT_REPORT)"

# Verdict
if {$failures > 0} {
    puts "FAIL: $failures flat timing targets of $top missed in $mode at $corner"
    exit 1
}
puts "PASS: flat timing of $top in $mode at $corner"
