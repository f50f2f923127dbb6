# Detailed routing

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_STAGE)/5_1_global.odb

# Route with the guides of global routing on M2 to M7, then look for antenna violations
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $::env(FLOW_STAGE)/reports/5_2_route_drc.rpt \
  -output_maze $::env(FLOW_STAGE)/reports/5_2_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $::env(FLOW_STAGE)/reports/5_2_antennas.rpt

write_db $::env(FLOW_STAGE)/5_2_routed.odb
