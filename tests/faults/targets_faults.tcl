# Target faults

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

# Swap every third LVT logic cell for its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {[incr index] % 3 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}

# Move an east pin into the southern 15% of its edge
set die [$block getDieArea]
set x [um [$die xMax]]
place_pin -pin_name {install_key[0]} -layer M4 -location [list $x 10] -pin_size {0.24 0.024} -force_to_die_boundary

puts "faults: $swapped cells swapped to SLVT, install_key\[0\] south of the band"
write_db $::env(FLOW_FAULT_DATABASE)
