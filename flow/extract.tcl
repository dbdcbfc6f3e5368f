# Parasitic extraction of a routed stage, in a session of its own

# The electrical repair reads the routed wires' parasitics from this file,
# since extraction in the repair's own session would drop the router's
# patches from the block before it is written. The cut resistances are the
# platform's (its setRC.tcl), set on the technology's cut layers, which the
# extractor reads.
source flow/load.tcl

set ::clock_tree_built 1
read_db $build/$::env(EXTRACT_INPUT).odb
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_INPUT).spef
puts "Extract: wrote $build/$::env(EXTRACT_INPUT).spef"
