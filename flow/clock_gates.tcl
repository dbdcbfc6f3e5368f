# Clock gates in flat timing

# Copy a cell Liberty with the clock gates' CLK to GCLK arc under the
# condition ENA + !ENA*SE made unconditional. OpenSTA disables a cell's
# unconditional arc, the only one with a rising edge, wherever a conditional
# arc between the same pins evaluates to 1, so with SE held at 1 no rising
# clock edge leaves the gate. Return the names of the cells mended.
proc write_gate_liberty {source target} {
    if {![file readable $source]} {
        error "clock gate Liberty $source cannot be read"
    }
    set in [open $source r]
    if {[string match *.gz $source]} {
        zlib push gunzip $in
    }
    set text [read $in]
    close $in

    # Drop the condition from that arc of every ICG cell
    set kept {}
    set mended {}
    set cell ""
    set pin ""
    set group ""
    set related ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
            set group ""
            if {[string match ICG* $cell]} {
                dict set mended $cell 0
            }
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
            set group ""
        } elseif {[regexp {^\s*(timing|internal_power|leakage_power)\s*\(} $line -> group]} {
            set related ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";\s]+)} $line -> related]} {
        } elseif {[dict exists $mended $cell] && $pin eq "GCLK" && $group eq "timing" && $related eq "CLK"
                && [regexp {^\s*(when|sdf_cond)\s*:\s*"([^"]*)"} $line -> key condition]} {
            set condition [string map {" " ""} $condition]
            if {$key eq "when" && $condition eq "(ENA)+(!ENA*SE)"} {
                dict incr mended $cell
                continue
            }
            if {$key eq "sdf_cond" && $condition eq "(ENA)|(~ENA&SE)"} {
                continue
            }
        }
        lappend kept $line
    }

    # Refuse a library whose gates do not have exactly that arc
    if {[dict size $mended] == 0} {
        error "no clock gate cell (ICG*) in $source"
    }
    dict for {name count} $mended {
        if {$count != 1} {
            error "$name in $source has $count CLK to GCLK arcs under ENA + !ENA*SE, not one"
        }
    }

    # Write through a scratch file, so that a run beside this one never
    # reads half a library
    file mkdir [file dirname $target]
    set scratch $target.[pid]
    set out [open $scratch w]
    puts $out "/* Written by flow/clock_gates.tcl from $source: the CLK to GCLK"
    puts $out "   arc under ENA + !ENA*SE of [dict size $mended] clock gates made unconditional. */"
    puts $out [join $kept \n]
    close $out
    file rename -force $scratch $target
    return [dict keys $mended]
}

# List the registers of which no data pin has a finite setup slack. Behind
# a clock gate that passes no rising edge, these are the gated registers and
# the registers that only they feed.
proc untimed_registers {} {
    set timed {}
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            dict set timed [get_full_name [$pin instance]] 1
        }
    }
    set untimed {}
    foreach register [all_registers] {
        set name [get_full_name $register]
        if {![dict exists $timed $name]} {
            lappend untimed $name
        }
    }
    return $untimed
}
