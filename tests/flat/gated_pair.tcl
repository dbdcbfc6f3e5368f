# Gated pair in the shift mode

set liberty $::env(GATE_LIBERTY)
if {$liberty ni {kit mended}} {
    puts "FAIL: Liberty $liberty is neither kit nor mended"
    exit 1
}
set cases tests/cases/flat
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source flow/clock_gates.tcl

# Read the clock gate and the flops, the gate's library mended or not
suppress_msg 1212
foreach vt {RVT LVT} {
    set file $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    if {$liberty eq "mended"} {
        set copy $::env(BUILD)/[file tail $file]
        if {[catch {write_gate_liberty $file $copy} message]} {
            puts "FAIL: $message"
            exit 1
        }
        puts "Wrote $copy with [llength $message] clock gates made unconditional"
        set file $copy
    }
    puts "Reading $file"
    read_liberty $file
}
read_verilog $cases/gated_pair.v
link_design gated_pair
read_sdc $cases/gated_pair.shift.sdc

# Require a path into the gated register and every register timed
set failures 0
set paths [find_timing_paths -path_delay max -to [get_pins gated_reg/D]]
if {[llength $paths] == 0} {
    puts "FAIL  gated_reg/D: no path"
    incr failures
} else {
    puts [format "ok    gated_reg/D: setup slack %.1f ps" [get_property [lindex $paths 0] slack]]
}
set untimed [untimed_registers]
if {[llength $untimed] > 0} {
    puts "FAIL  [llength $untimed] of [llength [all_registers]] registers untimed: $untimed"
    incr failures
} else {
    puts "ok    [llength [all_registers]] registers timed"
}
if {$failures > 0} {
    puts "FAIL: gated pair not timed with the $liberty Liberty"
    exit 1
}
puts "PASS: gated pair timed with the $liberty Liberty"
