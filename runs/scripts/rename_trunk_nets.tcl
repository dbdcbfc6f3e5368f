# Trunk net names

# Rename each net that has the name of a cell in the top's routed database.
# The trunk script of commit d5ce4d2 and before named each trunk repeater's
# output net after the repeater, which a Verilog netlist can't hold. Later
# commits name the nets apart, so this serves only the databases built
# before.
read_db $::env(RENAME_DB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net eq "NULL"} continue
    $net rename [$inst getName]_net
    incr renamed
}
puts "renamed $renamed nets named as cells"
if {$renamed == 0} {
    error "no net is named as a cell"
}
write_db $::env(RENAME_DB)
