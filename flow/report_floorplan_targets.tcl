# Utilization and channel targets

set failures 0

# Stop on an input that cannot be judged
proc give_up {message} {
    puts "FAIL  $message"
    puts "FAIL: floorplan targets not judged"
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

foreach name {FLOORPLAN_DB UTILIZATION_TARGET_PCT UTILIZATION_TOLERANCE_PCT CHANNEL_MAX_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "setting $name is missing"
    }
}
set db_file $::env(FLOORPLAN_DB)
if {![file exists $db_file]} {
    give_up "$db_file does not exist"
}

puts "Reading $db_file"
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$db_file holds no design"
}
set design [$block getName]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Sort instances into macros and logic cells. Fill and decap cells are left
# out, and so are tap cells from the channels, because taps stand in every
# row whether or not logic is placed there.
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set box [$inst getBBox]
        lappend macros [list [string map {\\ ""} [$inst getName]] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    lappend cells [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts [format "%d logic cells (%.1f um2), %d macros and partitions (%.1f um2)" \
    [llength $cells] $cell_area [llength $macros] $macro_area]
if {[llength $cells] == 0} {
    give_up "no logic cells in $db_file"
}

# Utilization of the core
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$core_area <= 0} {
    give_up "$design has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(UTILIZATION_TARGET_PCT)
set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
judge [expr {abs($utilization - $target) <= $tolerance}] utilization \
    [format "%.1f%% of %.0f um2 core (target %.1f%% +- %.1f)" $utilization $core_area $target $tolerance]

# Count the logic cells that overlap a strip
proc cells_in {x0 y0 x1 y1} {
    global cells
    set count 0
    foreach box $cells {
        lassign $box cx0 cy0 cx1 cy1
        if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
            incr count
        }
    }
    return $count
}

# Tell whether a macro other than the named ones overlaps a strip
proc blocked {x0 y0 x1 y1 names} {
    global macros
    foreach macro $macros {
        lassign $macro name mx0 my0 mx1 my1
        if {$name in $names} continue
        if {$mx1 > $x0 && $mx0 < $x1 && $my1 > $y0 && $my0 < $y1} {
            return 1
        }
    }
    return 0
}

# Collect the strips: between two macros that face each other with nothing
# between them, across x where their y ranges overlap and across y where
# their x ranges overlap, and between a macro and each core edge
set strips {}
foreach first $macros {
    lassign $first name ax0 ay0 ax1 ay1
    foreach second $macros {
        lassign $second other bx0 by0 bx1 by1
        if {$other eq $name} continue
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$bx0 >= $ax1 && $high > $low} {
            lappend strips [list "$name to $other" $ax1 $low $bx0 $high x [list $name $other]]
        }
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$by0 >= $ay1 && $high > $low} {
            lappend strips [list "$name to $other" $low $ay1 $high $by0 y [list $name $other]]
        }
    }
    lappend strips [list "west edge to $name" $core_x0 $ay0 $ax0 $ay1 x [list $name]]
    lappend strips [list "$name to east edge" $ax1 $ay0 $core_x1 $ay1 x [list $name]]
    lappend strips [list "south edge to $name" $ax0 $core_y0 $ax1 $ay0 y [list $name]]
    lappend strips [list "$name to north edge" $ax0 $ay1 $ax1 $core_y1 y [list $name]]
}

# Judge every strip that is not blocked by a third macro. A strip that is
# wider than it is long is open floor, such as the region above a bank, and
# no channel.
set channels 0
set plain 0
set widest 0.0
foreach strip $strips {
    lassign $strip label x0 y0 x1 y1 axis names
    set width [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]
    set length [expr {$axis eq "x" ? $y1 - $y0 : $x1 - $x0}]
    if {$width <= 0.001 || [blocked $x0 $y0 $x1 $y1 $names]} continue
    set count [cells_in $x0 $y0 $x1 $y1]
    set detail [format "%s, %.2f um wide across %s, %.2f um long, %d cells" $label $width $axis $length $count]
    if {$width >= $length} {
        puts "      open  $detail"
        continue
    }
    incr channels
    if {$count == 0} {
        incr plain
        set widest [expr {max($widest, $width)}]
        if {$width > $::env(CHANNEL_MAX_UM)} {
            append detail ", plain and too wide"
        }
    }
    puts "      channel $detail"
}
judge [expr {$widest <= $::env(CHANNEL_MAX_UM)}] "plain channels" [format \
    "%d channels, %d without cells, widest of those %.2f um (limit %.1f um)" \
    $channels $plain $widest $::env(CHANNEL_MAX_UM)]

# Verdict
if {$failures > 0} {
    puts "FAIL: $failures floorplan targets of $design missed"
    exit 1
}
puts "PASS: floorplan targets of $design"
