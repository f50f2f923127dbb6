# Routed database fixes

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_STAGE)/5_2_routed.odb
set block [ord::get_db_block]

# Rename each net that shares its name with an instance, since a Verilog netlist cannot hold a
# wire and a cell of one name. The clock stages name their nets apart from their cells, so this
# only catches names that later edits bring in.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

write_db $::env(FLOW_STAGE)/5_3_eco.odb
