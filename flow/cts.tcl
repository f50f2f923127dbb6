# Clock trees

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_stages.tcl]
read_db $::env(FLOW_STAGE)/3_5_repaired.odb
read_timing $::env(FLOW_SDC)
set_flow_dont_use
set block [ord::get_db_block]

# Time clock wires on M5, where the tree is routed, instead of the platform's average layer
set_wire_rc -clock -layer M5

# Take the macros off the clock net. The tree builder would put them on a tree of their own,
# balanced apart from the registers, and their lead is set in the next stage instead.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set macro_pins [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [dict size $macro_pins] macro clock pins taken off the tree"

set port_cells [port_register_cells]
puts "cts: [dict size $port_cells] port registers"

# Find the registers that take replay_tready
set ready_cells [dict create]
foreach cell [get_fanout -from [get_ports replay_tready] -endpoints_only -flat -only_cells -trace_arcs enabled] {
  dict set ready_cells [[sta::sta_to_db_inst $cell] getName] 1
}
puts "cts: [dict size $ready_cells] registers take replay_tready"

# Split a list of {iterm x y} into groups of at most limit sinks, each sink within radius um of
# its group's centroid, halving along the wider side
proc split_sinks {sinks limit radius} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set farthest [tcl::mathfunc::max {*}[lmap sink $sinks {expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}}]]
  if {[llength $sinks] <= $limit && $farthest <= $radius} {
    return [list $sinks]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $radius] \
                 [split_sinks [lrange $sorted $half end] $limit $radius]]
}

# Clone each clock gate into one gate for every group of at most 12 registers within 25 um of
# the group's centroid, port registers grouped apart from the others, and place each gate at its
# group's centroid. Each gate then drives its registers directly, so that it is clocked only
# its own delay ahead of them and its enable loses no more than that.
set group_limit 12
set group_radius 25.0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Size each gate by its number of registers, so that the gates' delays come out alike
proc gate_master {count} {
  set size [expr {$count <= 4 ? "2" : ($count <= 8 ? "3" : "4")}]
  return [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L]
}

set clones 0
set port_groups 0
set port_gates {}
foreach gate $gates {
  set sinks [dict create port {} inner {}]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set kind [expr {[dict exists $port_cells [$inst getName]] ? "port" : "inner"}]
      dict lappend sinks $kind [list $iterm [um $x] [um $y]]
    }
  }
  set index 0
  foreach kind {port inner} {
    if {![llength [dict get $sinks $kind]]} {
      continue
    }
    foreach group [split_sinks [dict get $sinks $kind] $group_limit $group_radius] {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      if {$kind eq "port"} {
        incr port_groups
      }
      if {[incr index] == 1} {
        $gate swapMaster [gate_master [llength $group]]
        $gate setLocation [dbu $x] [dbu $y]
        if {$kind eq "port"} {
          dict set port_gates [$gate getName] 1
        }
        continue
      }
      set clone [odb::dbInst_create $block [gate_master [llength $group]] [$gate getName]_clone_$index]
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
      $clone setLocation [dbu $x] [dbu $y]
      $clone setPlacementStatus PLACED
      if {$kind eq "port"} {
        dict set port_gates [$clone getName] 1
      }
      incr clones
    }
  }
}
puts "cts: [llength $gates] clock gates, $clones clones added, $port_groups groups of port registers"
global_connect
detailed_placement

# Give the core clock's port registers of each edge a net of their own, and their clock gates
# another, each driven by a root buffer that the next stage retimes to the mean register arrival.
# On one tree with every register, the replay port's registers at the west edge were clocked up
# to 108 ps after the mean, because the tree's branches reach the edge last, past the bank field
# (run 21). The tree builder takes a gate for a leaf like a register, so on a tree shared with
# registers the gated registers come later by the gate's delay. Port registers more than 30 um
# from their edge stay on the main tree, which reaches the core's inner area near the mean, since
# a few scattered registers on a tree of their own got nets 100 um wide (run 24). The registers
# that take replay_tready get a tree of their own, retimed to the mean like the others, because
# their ready input and their outputs both have no margin for skew. On the west edge's tree the
# replay read-pointer copies came 32 to 53 ps after the mean, and hold repair then buffered the
# ready's net ahead of every copy (run 33).
set clock_net [[$block findBTerm clk] getNet]
set die [$block getDieArea]
set edges {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || !([dict exists $port_cells [$inst getName]] || [dict exists $port_gates [$inst getName]])} {
    continue
  }
  lassign [$inst getLocation] x y
  set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[um [dict get $distances $edge]] > 30.0} {
    continue
  }
  if {[dict exists $port_gates [$inst getName]]} {
    append edge _gated
  } elseif {[dict exists $ready_cells [$inst getName]]} {
    append edge _ready
  }
  dict lappend edges $edge [list $iterm [um $x] [um $y]]
}
set port_nets {}
dict for {edge sinks} $edges {
  if {[llength $sinks] < 16} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] port_clock_root_$edge]
  set net [odb::dbNet_create $block port_clock_$edge]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $root setLocation [dbu $x] [dbu $y]
  $root setPlacementStatus PLACED
  lappend port_nets [$net getName]
  puts "cts: [llength $sinks] port clock pins on port_clock_$edge"
}
global_connect
detailed_placement

# Build one tree for each clock to the registers and the gates. Only the clock ports' nets are
# named, so the tree builder leaves each gate's own net unbuffered. Without insertion delay it
# makes each gate a leaf like a register; with it, the gates would get a tree of their own that
# is balanced against the registers' tree only on average.
set root_nets [concat [lmap port {clk apb_pclk} {[[$block findBTerm $port] getNet] getName}] $port_nets]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -clk_nets $root_nets -no_insertion_delay -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load

# Feed the port trees from the clock port, ahead of the main tree. The tree builder takes their
# root buffers for leaves of the main tree.
foreach name $port_nets {
  set root [[[$block findNet $name] getFirstOutput] getInst]
  [$root findITerm A] disconnect
  [$root findITerm A] connect [[$block findBTerm clk] getNet]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_points {points limit} {
  if {[llength $points] < 2 || [span $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_points [lrange $sorted $half end] $limit]]
}

# Whether a buffer drives registers or gates rather than further buffers
proc leaf_buffer {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Move each leaf buffer that stands more than 20 um from the middle of its registers and gates
# there. The tree builder left the leaf buffer of 23 gates of the replay output stage at the
# west edge 100 to 140 um north of them, and their registers came 77 ps late with a clock slew
# of 408 ps (run 24). The long wire then carries the buffer's input alone, and the next step
# splits the net above it where it has grown long.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![leaf_buffer $inst]} {
    continue
  }
  set points [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [lrange [$iterm getAvgXY] 1 2] : [continue]}
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [$inst getLocation] old_x old_y
  if {[um [expr {abs($x - $old_x) + abs($y - $old_y)}]] > 20.0} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
}
puts "cts: $moved leaf buffers moved among their loads"
detailed_placement

# Split the tree's long nets above the leaf buffers. Where the tree builder hangs distant leaf
# buffers on one net, as it does along the west and east edges, their arrival comes late by the
# net's wire. Each such net whose pins span more than 50 um is split into groups of at most
# 40 um, and each further group gets a copy of the net's driver, placed among it and fed from
# the driver's input.
set split 0
set copies 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || ![leaf_buffer [$iterm getInst]]} {
      set loads {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [um $x] [um $y]]
  }
  if {[llength $loads] < 2 || [span $loads] <= 50.0} {
    continue
  }
  set source [$driver getInst]
  lassign [$source getLocation] source_x source_y
  set groups [lsort -real -index 0 [lmap group [split_points $loads 40.0] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    list [expr {abs($x - [um $source_x]) + abs($y - [um $source_y])}] $x $y $group
  }]]
  foreach group [lrange $groups 1 end] {
    lassign $group distance x y members
    incr copies
    set copy [odb::dbInst_create $block [$source getMaster] [$source getName]_split_$copies]
    set copy_net [odb::dbNet_create $block [$net getName]_split_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
  }
  incr split
}
puts "cts: $split long tree nets split with $copies copies of their drivers"
global_connect
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

report_clock_skew
write_db $::env(FLOW_STAGE)/4_1_cts.odb
