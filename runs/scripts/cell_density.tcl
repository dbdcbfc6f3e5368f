# Cell density map of a stage

# Bin the core into 25 x 10 um tiles, count standard-cell area (taps, clock
# and hold buffers included) against the tile area outside macros, and
# print the map from north to south with the peak north of the banks.
# Run with DENSITY_DB set: openroad -exit runs/scripts/cell_density.tcl
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set tile_x 25.0
set tile_y 10.0
set band_y [expr {[info exists ::env(DENSITY_BAND_Y)] ? $::env(DENSITY_BAND_Y) : 90.0}]

proc box_um {box} {
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Sum cell area by tile, and the macro area over each tile
set columns 0
set rows 0
foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[[$inst getMaster] isBlock]} {
        for {set i [expr {int($x0 / $tile_x)}]} {$i * $tile_x < $x1} {incr i} {
            for {set j [expr {int($y0 / $tile_y)}]} {$j * $tile_y < $y1} {incr j} {
                set overlap [expr {(min($x1, ($i + 1) * $tile_x) - max($x0, $i * $tile_x)) *
                    (min($y1, ($j + 1) * $tile_y) - max($y0, $j * $tile_y))}]
                if {$overlap > 0} {
                    set macro($i,$j) [expr {[info exists macro($i,$j)] ? $macro($i,$j) + $overlap : $overlap}]
                }
            }
        }
        continue
    }
    set i [expr {int($x0 / $tile_x)}]
    set j [expr {int($y0 / $tile_y)}]
    set columns [expr {max($columns, $i + 1)}]
    set rows [expr {max($rows, $j + 1)}]
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set cells($i,$j) [expr {[info exists cells($i,$j)] ? $cells($i,$j) + $area : $area}]
}

# Print the map and the band's peak
set peak 0.0
set crowded 0
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line [format "%5.0f" [expr {$j * $tile_y}]]
    for {set i 0} {$i < $columns} {incr i} {
        set free [expr {$tile_x * $tile_y - ([info exists macro($i,$j)] ? $macro($i,$j) : 0.0)}]
        if {$free < 20.0} {
            append line "   ."
            continue
        }
        set density [expr {100.0 * ([info exists cells($i,$j)] ? $cells($i,$j) : 0.0) / $free}]
        append line [format " %3.0f" $density]
        if {$j * $tile_y >= $band_y} {
            set peak [expr {max($peak, $density)}]
            if {$density > 50.0} {
                incr crowded
            }
        }
    }
    puts $line
}
puts [format "Density: peak %.0f%% at %.0f um and above, %d tiles over 50%%" $peak $band_y $crowded]
