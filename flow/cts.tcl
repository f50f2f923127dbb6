# Clock trees

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_STAGE)/3_5_repaired.odb
read_timing $::env(FLOW_SDC)
set_flow_dont_use

# Time clock wires on M5, where the tree is routed, instead of the platform's average layer
set_wire_rc -clock -layer M5

# Take the macros off the clock net. The tree builder would put them on a tree of their own,
# balanced apart from the registers, and their lead is set in the next stage instead.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set macro_pins [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [dict size $macro_pins] macro clock pins taken off the tree"

# Split a list of {iterm x y} into groups of at most limit, halving along the wider side
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

# Clone each clock gate into one gate for every 16 registers, placed among them. A gate that
# drives a buffered subtree sees its clock that much earlier than the registers that launch its
# enable, and the clock-gating check then loses the subtree's whole delay.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_sinks $sinks 16] {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    if {[incr index] == 1} {
      $gate setLocation $x $y
      continue
    }
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
    set net [odb::dbNet_create $block [$gate getName]_clone_${index}_clock]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "cts: [llength $gates] clock gates, $clones clones added"
global_connect
detailed_placement

# Build both register trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

report_clock_skew
write_db $::env(FLOW_STAGE)/4_1_cts.odb
