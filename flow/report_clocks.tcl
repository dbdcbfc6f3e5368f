# Clock tree targets

source flow/load.tcl
source /opt/signoff/sdc.tcl

set failures 0

# Stop on an input that cannot be judged
proc give_up {message} {
    puts "FAIL  $message"
    puts "FAIL: clock targets of $::design not judged"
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

foreach name {CLOCKS_DB CLOCK_OFFSETS INSERTION_MAX_PS PARTITION_INSERTION_PS SKEW_MAX_PS
        OFFSET_MAX_PS OFFSET_TOLERANCE_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "setting $name is missing"
    }
}
set db_file $::env(CLOCKS_DB)
set offsets_file $::env(CLOCK_OFFSETS)
foreach file [list $db_file $offsets_file] {
    if {![file exists $file]} {
        give_up "$file does not exist"
    }
}

# Read the offset schedule
puts "Reading the offset schedule $offsets_file"
source $offsets_file
if {![info exists clock_offsets]} {
    give_up "$offsets_file sets no clock_offsets"
}
set schedule {}
foreach entry $clock_offsets {
    lassign $entry name pattern offset
    if {[llength $entry] != 3 || ![string is double -strict $offset]} {
        give_up "offset entry '$entry' is not {name pattern ps}"
    }
    if {[dict exists $schedule $name]} {
        give_up "offset $name is listed twice"
    }
    dict set schedule $name [list $pattern $offset]
}
puts "[dict size $schedule] scheduled offsets"

# Load the stage with propagated clocks
puts "Reading $db_file"
set ::clock_tree_built 1
load_stage $db_file
set block [ord::get_db_block]

# Find the tree's buffers from the clock port
set clock_name clk_core
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
    give_up "$design has no port $clock_name"
}
set nets [list [$port getNet]]
set tree_buffers 0
set gate_pins {}
set visited {}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} continue
        if {![regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
        if {[string match ICG* [$master getName]]} {
            lappend gate_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        } else {
            incr tree_buffers
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "$clock_name tree: $tree_buffers buffers and inverters, [llength $gate_pins] clock gates"
if {$tree_buffers == 0} {
    give_up "$clock_name has no clock tree in $db_file"
}

# Estimate wires from the stage's routing
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]] > 0} {
        set guided 1
    }
}
if {$routed} {
    puts "Extracting parasitics of the routed wires"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$guided} {
    puts "Estimating parasitics from the global route"
    estimate_parasitics -global_routing
} else {
    puts "Estimating parasitics from placement"
    estimate_parasitics -placement
}

# Latency of one clock pin: {corner {middle late}} in ps
proc pin_latency {pin edge} {
    global clock_name
    set vertex [lindex [$pin vertices] 0]
    set middle [::clock_arrival::at_vertex $vertex $edge]
    set late [::clock_arrival::edges $vertex $edge max]
    set found {}
    foreach corner {ss ff} {
        if {![dict exists $middle $clock_name $corner]} {
            return {}
        }
        set latest {}
        dict for {key time} $late {
            lassign $key clock late_corner
            if {$clock eq $clock_name && $late_corner eq $corner} {
                lappend latest $time
            }
        }
        dict set found $corner [list [sta::time_sta_ui [dict get $middle $clock_name $corner]] \
            [sta::time_sta_ui [tcl::mathfunc::max {*}$latest]]]
    }
    return $found
}

# Latency at every register, banks and partitions left out
puts "Measuring $clock_name latency at each register and clock gate"
sta::worst_slack_cmd max
set skip [::clock_arrival::macros]
set registers {}
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $skip} continue
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} continue
    set times [pin_latency $pin $edge]
    if {$times ne ""} {
        dict set registers [get_full_name $pin] $times
    }
}

# Latency at every clock gate. Its clock pin is a sink of the tree as well,
# because its enable is timed there, so it counts in the skew but not in the
# mean arrival. The database escapes brackets in names, so its names serve
# as patterns as they are.
set gates {}
foreach name $gate_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        give_up "no pin $name in the timing graph"
    }
    set times [pin_latency $pin rise]
    if {$times eq ""} {
        give_up "no $clock_name latency at clock gate $name"
    }
    dict set gates [get_full_name $pin] $times
}
if {[dict size $registers] == 0} {
    give_up "no register is clocked by $clock_name"
}
puts "[dict size $registers] registers and [dict size $gates] clock gates on $clock_name"
set sinks [dict merge $registers $gates]

# Macro clock pins: banks, and partitions with their own budget inside
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set partition [expr {[$inst findITerm $clock_name] ne "NULL"}]
    set pin_name [expr {$partition ? $clock_name : "clk"}]
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {[llength $pin] == 0} continue
    set times [pin_latency $pin rise]
    if {$times eq "" && $partition} {
        give_up "no $clock_name latency at [$inst getName]/$pin_name"
    }
    if {$times eq ""} continue
    dict set macro_pins [get_full_name $pin] [list $partition $times]
}
puts "[dict size $macro_pins] macro clock pins on $clock_name"

# Assign sinks to offset groups
set group_of {}
dict for {name entry} $schedule {
    lassign $entry pattern offset
    set members 0
    foreach pin [dict keys $sinks] {
        set inst [file dirname $pin]
        if {![string match $pattern $inst] && ![string match $pattern $pin]} continue
        if {[dict exists $group_of $pin]} {
            give_up "$pin is in offsets [dict get $group_of $pin] and $name"
        }
        dict set group_of $pin $name
        incr members
    }
    if {$members == 0} {
        give_up "offset $name: pattern '$pattern' matches no register or clock gate on $clock_name"
    }
    puts "offset $name: $members sinks, scheduled [format %.1f $offset] ps"
}

# Judge each corner
set insertion_max $::env(INSERTION_MAX_PS)
set partition_budget $::env(PARTITION_INSERTION_PS)
set skew_max $::env(SKEW_MAX_PS)
set offset_max $::env(OFFSET_MAX_PS)
set tolerance $::env(OFFSET_TOLERANCE_PS)
foreach corner {ss ff} {
    set total 0.0
    dict for {pin corners} $registers {
        set total [expr {$total + [lindex [dict get $corners $corner] 0]}]
    }
    set mean [expr {$total / [dict size $registers]}]
    puts [format "%s %s: mean register arrival %.1f ps" $clock_name $corner $mean]

    # Insertion delay to any sink
    set worst -1e30
    set worst_sink ""
    dict for {pin corners} $sinks {
        set late [lindex [dict get $corners $corner] 1]
        if {$late > $worst} {
            set worst $late
            set worst_sink $pin
        }
    }
    dict for {pin entry} $macro_pins {
        lassign $entry partition corners
        set late [lindex [dict get $corners $corner] 1]
        if {$partition} {
            set late [expr {$late + $partition_budget}]
        }
        if {$late > $worst} {
            set worst $late
            set worst_sink $pin
        }
    }
    set detail [format "%.1f ps at %s (limit %.1f ps)" $worst $worst_sink $insertion_max]
    if {[dict exists $macro_pins $worst_sink] && [lindex [dict get $macro_pins $worst_sink] 0]} {
        append detail [format ", with the partition's %.1f ps budget inside" $partition_budget]
    }
    judge [expr {$worst <= $insertion_max}] "insertion delay $corner" $detail

    # Skew outside the offset groups
    set early_pin ""
    set late_pin ""
    dict for {pin corners} $sinks {
        if {[dict exists $group_of $pin]} continue
        set time [lindex [dict get $corners $corner] 0]
        if {$early_pin eq "" || $time < $earliest} {
            set earliest $time
            set early_pin $pin
        }
        if {$late_pin eq "" || $time > $latest} {
            set latest $time
            set late_pin $pin
        }
    }
    if {$early_pin eq ""} {
        give_up "every sink of $clock_name is in an offset group"
    }
    set skew [expr {$latest - $earliest}]
    judge [expr {$skew <= $skew_max}] "skew $corner" [format \
        "%.1f ps (limit %.1f ps), %.1f ps at %s to %.1f ps at %s, %d sinks" $skew $skew_max \
        $earliest $early_pin $latest $late_pin [expr {[dict size $sinks] - [dict size $group_of]}]]

    # Offset groups against their schedule
    dict for {name entry} $schedule {
        lassign $entry pattern offset
        set deviation 0.0
        set low 1e30
        set high -1e30
        dict for {pin group} $group_of {
            if {$group ne $name} continue
            set measured [expr {[lindex [dict get $sinks $pin $corner] 0] - $mean}]
            set low [expr {min($low, $measured)}]
            set high [expr {max($high, $measured)}]
            set deviation [expr {max($deviation, abs($measured - $offset))}]
        }
        judge [expr {abs($offset) <= $offset_max && $deviation <= $tolerance}] "offset $name $corner" \
            [format "scheduled %.1f ps (limit %.1f ps), measured %.1f to %.1f ps, %.1f ps off (limit %.1f ps)" \
                $offset $offset_max $low $high $deviation $tolerance]
    }
}

# Verdict
if {$failures > 0} {
    puts "FAIL: $failures clock targets of $design missed"
    exit 1
}
puts "PASS: clock targets of $design"
