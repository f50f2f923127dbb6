# Global routing

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_STAGE)/4_3_repaired.odb
set ::clock_tree_built 1
read_timing $::env(FLOW_SDC)
set_flow_dont_use

# Route signals on M2 to M7 and the clock on M6 and M7; M8 and M9 carry only power.
# The macros block M1 to M4, and M6 is the only horizontal layer that crosses them. With the
# clock allowed on M4 and M5 and every layer reduced by a quarter, the router took clock nets
# around the state macros (one leaf net 140 um for a span of 66 um), and registers were clocked
# up to 117 ps later than the tree was balanced for. M6 and M7 have about 40% less resistance
# than M4 and M5, and the lighter reduction above M4 keeps the signal detours short.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(FLOW_STAGE)/reports/5_1_congestion.rpt

# Report timing with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, setup and hold at both corners with those parasitics, and route the changed nets
# again. Hold is repaired without margin: a margin of 20 ps put 7,581 endpoints in reach and the
# repair had not ended after ten minutes. The rest of the hold misses are repaired on the routed
# wires in the fix stage.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold -allow_setup_violations
detailed_placement
global_route -end_incremental -allow_congestion

# Route every net again. The incremental route after run 35's repair, which added 187 buffers and
# resized 292 cells, stopped on congestion (GRT-0116) where the first route had no overflow.
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_STAGE)/reports/5_1_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

write_db $::env(FLOW_STAGE)/5_1_global.odb
