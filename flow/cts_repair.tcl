# Timing repair after the clock trees

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_STAGE)/4_2_hookup.odb
set block [ord::get_db_block]

# The source of a pin's net through buffers: a flip-flop's QN, a port's name, or nothing
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Remove the buffers that fed nothing but a scan input that has moved
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getITermCount] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Read the chains from the netlist: the flip-flop behind each scan input
set next {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set next [scan_source [$inst findITerm SI]] [$inst getName]
  }
}

# Restitch each chain so that neighbours share a leaf clock net. Flip-flops on one clock net are
# kept together, in their order of place along the chain, and the groups follow each other in
# that order too. The first and the last flip-flop stay, so the chain keeps its ports, its
# members and its clock domain, and it still ends where it did, on no synchronizer's first stage.
# With FLOW_KEEP_CHAINS=1 every chain keeps its order, as the reduced outline keeps the base's.
set keep_chains [expr {[info exists ::env(FLOW_KEEP_CHAINS)] && $::env(FLOW_KEEP_CHAINS)}]
set changed 0
for {set chain 0} {$chain < 16} {incr chain} {
  set names {}
  set name [dict get $next "scan_in\[$chain\]"]
  while {$name ne ""} {
    lappend names $name
    set name [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
  }
  set first [lindex $names 0]
  set last [lindex $names end]
  set groups {}
  set index 0
  foreach name $names {
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups [$clock_net getName] [list $name $index]
    incr index
  }
  set shared_before 0
  for {set index 1} {$index < [llength $names]} {incr index} {
    set clock_net [[[$block findInst [lindex $names $index]] findITerm CLK] getNet]
    set previous_net [[[$block findInst [lindex $names $index-1]] findITerm CLK] getNet]
    incr shared_before [expr {$clock_net eq $previous_net}]
  }
  set ordered {}
  dict for {net members} $groups {
    set indices [lmap member $members {lindex $member 1}]
    set place [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]
    if {$first in [lmap member $members {lindex $member 0}]} {
      set place -1
    } elseif {$last in [lmap member $members {lindex $member 0}]} {
      set place [llength $names]
    }
    lappend ordered [list $place [lmap member $members {lindex $member 0}]]
  }
  set order {}
  foreach group [lsort -real -index 0 $ordered] {
    lappend order {*}[lindex $group 1]
  }
  set order [concat [list $first] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $first] $last] [list $last]]
  if {$keep_chains} {
    set order $names
  }
  set previous $first
  foreach name [lrange $order 1 end] {
    set inst [$block findInst $name]
    set source [[[$block findInst $previous] findITerm QN] getNet]
    set input [$inst findITerm SI]
    if {[$input getNet] ne $source} {
      set old [$input getNet]
      $input disconnect
      $input connect $source
      remove_dangling $old
      incr changed
    }
    set previous $name
  }
  set shared_after 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set clock_net [[[$block findInst [lindex $order $index]] findITerm CLK] getNet]
    set previous_net [[[$block findInst [lindex $order $index-1]] findITerm CLK] getNet]
    incr shared_after [expr {$clock_net eq $previous_net}]
  }
  puts [format "cts_repair: chain %d, %d flip-flops, %d neighbours on one clock net before, %d after" \
    $chain [llength $order] $shared_before $shared_after]
}
puts "cts_repair: $changed scan inputs restitched"

# Buffer the test_mode and scan_en nets, which the cloned gates' test enables and the
# restitched chains load. The constraints hold both nets constant, so repair leaves them alone.
# The nets are edited before the parasitics are estimated, which later repairs need (EST-0104).
source [file join [file dirname [info script]] test_nets.tcl]

# Read the constraints again with the tree built, so that the port budgets count from the
# mean register arrival of this tree
set ::clock_tree_built 1
read_timing $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
set_flow_dont_use
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffer the enables that the cloned clock gates now share
repair_design
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair setup with the tree's arrivals, then hold at both corners. The hold margin covers the
# difference between placement parasitics and the routed ones.
repair_timing -setup
report_worst_slack -max
report_tns
repair_hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

write_db $::env(FLOW_STAGE)/4_3_repaired.odb
