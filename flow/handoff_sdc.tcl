# Hand-off constraints

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_STAGE)/6_final.odb
set views $::env(FLOW_VIEWS)

# Load both corners with their extracted wires ahead of the constraints, since the port budgets
# pick their reference register from the propagated clock arrivals when the file is read
source $::env(FLOW_BUILD)/libraries.tcl
define_corners slow fast
foreach library $SLOW_LIB_FILES {
  read_liberty -corner slow $library
}
foreach library $FAST_LIB_FILES {
  read_liberty -corner fast $library
}
read_spef -corner slow $views/fmp_slow.spef
read_spef -corner fast $views/fmp_fast.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Write the constraints resolved, with each port budget on its reference register, so that the
# file needs nothing of the sign-off installation
set sdc $views/[file tail $::env(FLOW_SDC)]
write_sdc -no_timestamp $sdc
puts "handoff: wrote [file tail $sdc]"
