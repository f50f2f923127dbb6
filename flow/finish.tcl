# Fill and final views

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_STAGE)/$::env(FLOW_ROUTED).odb

# Fill the empty sites of every row with both flavors of filler
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the database and the views that the GDS and the hand-off are made from
write_db $::env(FLOW_STAGE)/6_final.odb
write_def $::env(FLOW_STAGE)/6_final.def
write_verilog $::env(FLOW_STAGE)/6_final.v
