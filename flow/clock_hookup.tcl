# Clock gate and macro clocks

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_stages.tcl]
read_db $::env(FLOW_STAGE)/4_1_cts.odb
read_timing $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc settle {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Clock gates with the mean arrival of their own registers and their lead over them
proc gate_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set arrivals {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend arrivals [clock_arrival [iterm_name $iterm]]
      }
    }
    set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set clock [get_name [get_property [get_pins [iterm_name $clock_pin]] clocks]]
    lappend records [list $inst $clock $registers [expr {$registers - [clock_arrival [iterm_name $clock_pin]]}]]
  }
  return $records
}

# Mean register arrival of each clock at SS
proc clock_means {} {
  set means {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
  }
  return $means
}

# Report the gates' leads and their registers against the mean register arrival
proc report_gates {stage} {
  set means [clock_means]
  set leads {}
  set offsets {}
  foreach record [gate_records] {
    lassign $record inst clock registers lead
    lappend leads $lead
    lappend offsets [expr {$registers - [dict get $means $clock]}]
  }
  puts [format "hookup: %s, %d gates lead their registers by %.1f to %.1f ps, registers %.1f to %.1f ps off their clock's mean" \
    $stage [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Whether every clock pin below a net, through buffers, belongs to a clock gate
proc gates_only {net} {
  global gates_only_nets
  if {[dict exists $gates_only_nets $net]} {
    return [dict get $gates_only_nets $net]
  }
  set result 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      if {![gates_only [[[$iterm getInst] findITerm Y] getNet]]} {
        set result 0
      }
    } elseif {![string match ICG* $master]} {
      set result 0
    }
  }
  dict set gates_only_nets $net $result
  return $result
}
set gates_only_nets {}


# Input pins of the buffers of the core clock's register tree, with their arrival and place. The
# walk from the clock port passes buffers only and leaves the gate trees, the port trees and every
# chain of delay stages out, so no clock pin is hung behind a clock gate, on another pin's delay
# stages or on a port tree.
proc tree_taps {} {
  global gates_only_nets
  set gates_only_nets {}
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
          [regexp {^(port_clock_|macro_clock_|clock_gate_delay_|port_leaf_delay_)} [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[gates_only $output]} {
        continue
      }
      lappend nets $output
      lassign [$inst getLocation] x y
      lappend taps [list [iterm_name $iterm] [clock_arrival [iterm_name $iterm]] [um $x] [um $y]]
    }
  }
  return $taps
}

# The latest tap within reach of a place that arrives no later than a time and at most 40 ps
# before it, the reach widened in steps of 10 um until one is found
proc late_tap {taps latest x y} {
  for {set reach 30.0} {$reach <= 300.0} {set reach [expr {$reach + 10.0}]} {
    set best ""
    foreach tap $taps {
      lassign $tap pin arrival tap_x tap_y
      if {$arrival > $latest || $arrival < $latest - 40.0 || abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
        continue
      }
      if {$best eq "" || $arrival > [lindex $best 1]} {
        set best $tap
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "no clock tree net within reach arrives before $latest ps"
}

proc tap_net {tap} {
  return [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $tap 0]]]]
}

proc tap_distance {tap x y} {
  return [expr {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)}]
}


# Feed the root of each edge's port tree from the main tree, at the latest tap that arrives
# early enough for the port tree's own insertion delay, and move the root beside that tap, so that
# the tap's net takes only a short wire. Delay stages ahead of the root then bring the mean
# arrival of its registers to the mean of all the core clock's registers.
set mean [mean_clock_arrival core_clk slow]
set taps [tree_taps]
set port_roots {}
foreach root [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match port_clock_root_* [$root getName]]} {
    continue
  }
  set edge [string range [$root getName] 16 end]
  set arrivals [lmap pin [clock_sinks [[$root findITerm Y] getNet]] {clock_arrival $pin}]
  set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [clock_arrival [iterm_name [$root findITerm A]]]}]
  lassign [$root getLocation] x y

  # Take the main tree's earliest tap where none is early enough. The root's input still hangs on
  # the clock port's long net here, so its slow slew can overstate the insertion delay: the west
  # edge's gated tree read 376 ps, later than the main tree's root arrival allows (run 35). The
  # stages below then make up for an insertion that is shorter once the root is fed from a tap.
  if {[catch {late_tap $taps [expr {$mean - $insertion}] [um $x] [um $y]} tap]} {
    set tap [lindex [lsort -real -index 1 $taps] 0]
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect [tap_net $tap]
  $root setLocation [dbu [lindex $tap 2]] [dbu [lindex $tap 3]]
  dict set port_roots $edge [list $root [tap_net $tap] 0]

  # Repeat the root's wire to its tree every 60 um. A root beside a tap 240 um away drove its tree
  # through 75 ps of wire at a slew of 253 ps. Wire delay does not scale with the corner, and with
  # the repeaters the replay ready's registers came 49 ps after the reference arrival at FF in
  # place of 68 (run 35).
  set net [[$root findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set load_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 1}]] / [llength $loads]}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 2}]] / [llength $loads]}]
  lassign [$root getLocation] root_x root_y
  set repeaters [expr {int([um [expr {abs($load_x - $root_x) + abs($load_y - $root_y)}]] / 60.0)}]
  set source $net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] port_clock_repeater_${edge}_$index]
    set output [odb::dbNet_create $block port_clock_repeater_${edge}_${index}_out]
    $output setSigType CLOCK
    set fraction [expr {double($index) / ($repeaters + 1)}]
    $repeater setLocation [expr {round($root_x + ($load_x - $root_x) * $fraction)}] [expr {round($root_y + ($load_y - $root_y) * $fraction)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $output
    set source $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  puts [format "hookup: port tree at the %s edge, insertion %.1f ps, fed from %s (%.1f ps, %.1f um away), %d repeaters" \
    $edge $insertion [lindex $tap 0] [lindex $tap 1] [tap_distance $tap [um $x] [um $y]] $repeaters]
}
settle

# Retime each port tree's root by its registers' mean arrival
proc retime_port_roots {} {
  global port_roots stage_delay
  for {set pass 1} {$pass <= 4} {incr pass} {
    set mean [mean_clock_arrival core_clk slow]
    set changed 0
    dict for {edge record} $port_roots {
      lassign $record root source stages
      set arrivals [port_tree_arrivals $root]
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
      puts [format "hookup: %d port registers on port_clock_%s, %.1f ps off the mean on average, %.1f to %.1f, through %d stages" \
        [llength $arrivals] $edge $offset [expr {[lindex $arrivals 0] - $mean}] [expr {[lindex $arrivals end] - $mean}] $stages]
      set wanted [expr {max(0, $stages + round(-$offset / $stage_delay))}]
      if {$wanted == $stages} {
        continue
      }
      build_stages port_clock_delay_$edge [$root findITerm A] $source $wanted
      dict set port_roots $edge [list $root $source $wanted]
      incr changed
    }
    if {!$changed} {
      break
    }
    settle
  }
}
retime_port_roots

# Port registers of the core clock
set port_cells [port_register_cells]

# Keep the port registers of the core clock alone: the registers below its clock port, through
# buffers and clock gates. The register interface's port registers are clocked by apb_clk.
set core_cells [dict create]
foreach pin [clock_sinks [[$block findBTerm clk] getNet]] {
  set name [string range $pin 0 [string last / $pin]-1]
  if {[dict exists $port_cells $name]} {
    dict set core_cells $name 1
  }
}
set port_cells $core_cells
puts "hookup: [dict size $port_cells] port registers of the core clock"

# Whether a clock pin belongs to a port register of the core clock
proc port_register_pin {iterm} {
  global port_cells
  return [dict exists $port_cells [[$iterm getInst] getName]]
}

# Report how far the port registers of the core clock are clocked from its mean register arrival
proc report_ports {stage} {
  set mean [mean_clock_arrival core_clk slow]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || ![port_register_pin $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set offset [expr {[clock_arrival [iterm_name $iterm]] - $mean}]
    incr count
    if {abs($offset) > 35.0} {
      incr over
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [iterm_name $iterm]
    }
  }
  puts [format "hookup: %s, %d port registers, worst %.1f ps off the mean at %s, %d more than 35 ps off" \
    $stage $count $worst $worst_pin $over]
}

# Gates that clock port registers of the core clock
set port_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [port_register_pin $iterm]} {
        dict set port_gates [$inst getName] 1
        break
      }
    }
  }
}

# Buffers and gates below the port trees' roots. They stay on their trees: fed from the main
# tree instead, the gates of the replay output stage at the west edge came up to 190 ps late,
# on taps that stood 100 um or more away (a first trial of run 27).
proc port_tree_cells {} {
  set found {}
  foreach root [[ord::get_db_block] getInsts] {
    if {![string match port_clock_root_* [$root getName]]} {
      continue
    }
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          dict set found [$inst getName] 1
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  return $found
}

# Chains of delay stages ahead of clock pins, by name: the net that feeds them, their number, and
# the place of the first stage where it stands beside a tap of the tree away from the pin
set chains {}

# Bring a clock pin offset ps earlier (offset > 0) or later (offset < 0). Stages are added where it
# comes early and taken away where it comes late. Where none is left to take, the pin is fed from
# an earlier tap of the main tree through one stage beside that tap, so that the tap's net takes
# only a short wire and the trees below it keep their time. A tap farther than 50 um is not taken,
# since the wire from it would make the pin later still, and each tap takes one new pin a pass.
# Returns whether anything changed.
proc retime_pin {name iterm offset taps} {
  global chains stage_delay touched
  if {![dict exists $chains $name]} {
    dict set chains $name [list [$iterm getNet] 0 {}]
  }
  lassign [dict get $chains $name] source stages at
  set least [expr {[llength $at] ? 1 : 0}]
  if {$offset < 0} {
    incr stages [expr {max(1, round(-$offset / $stage_delay))}]
  } elseif {$stages > $least} {
    set stages [expr {max($least, $stages - max(1, round($offset / $stage_delay)))}]
  } else {
    lassign [[$iterm getInst] getLocation] x y
    set latest [expr {[clock_arrival [iterm_name $iterm]] - $offset - $stage_delay}]
    if {[catch {late_tap $taps $latest [um $x] [um $y]} tap] || [tap_net $tap] eq $source ||
        [tap_distance $tap [um $x] [um $y]] > 50.0 || [dict exists $touched [tap_net $tap]]} {
      return 0
    }
    dict set touched [tap_net $tap] 1
    set source [tap_net $tap]
    set stages 1
    set at [list [dbu [lindex $tap 2]] [dbu [lindex $tap 3]]]
  }
  dict set chains $name [list $source $stages $at]
  build_stages $name $iterm $source $stages $at
  return 1
}

# The tree builder clocks each gate as a leaf beside the registers, so that a gate's registers
# follow the mean by the gate's own delay, and by more where the tree itself is late. Give each
# gate whose registers come early a chain of delay stages ahead of it, and take stages away, upsize
# the gate, or feed it from an earlier tap where they come late.
sta::worst_slack_cmd max
report_gates "after the tree"
report_ports "after the tree"

# Take out the leaf buffers that drive clock gates alone and hang their gates on the net above,
# one leaf buffer for each such net, where that net and the gates then span at most 40 um with
# at most 16 pins. The gates take the place of a leaf buffer in the tree, and their registers
# come near the mean. On a longer or fuller net the gates' load would slow every branch of it
# and the slew at their clock pins.
set bypassed 0
set buffers {}
foreach record [gate_records] {
  set net [[[lindex $record 0] findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![gates_only $net]} {
    continue
  }
  dict lappend buffers [[$driver getInst] getName] $net
}
set buffers [dict filter $buffers script {name nets} {
  set parent [[[$block findInst $name] findITerm A] getNet]
  set points {}
  foreach iterm [concat [$parent getITerms] [[lindex $nets 0] getITerms]] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  expr {$span <= 40.0 && [llength $points] <= 16}
}]
set taken {}
foreach name [dict keys $buffers] {
  set parent [[[$block findInst $name] findITerm A] getNet]
  if {[dict exists $taken $parent]} {
    dict unset buffers $name
  }
  dict set taken $parent 1
}
foreach name [dict keys $buffers] {
  set buffer [$block findInst $name]
  set parent [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $parent
      incr bypassed
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "hookup: [dict size $buffers] leaf buffers that drove $bypassed gates alone taken out"
settle
report_gates "after the leaf buffers of the gates were taken out"

# Hang each macro on the register tree through a buffer of its own beside its clock pin. The
# macros' clock pins must lead the mean register arrival by 40 to 60 ps at SS. Each buffer is fed
# from the tree at the latest buffer input within reach of the macro that still arrives early
# enough, through a first delay stage beside that tap, so that the tap's net takes no long wire
# and the registers below it keep their time; run 24 saw such wires move the mean by 15 ps after
# the leads were set. Further stages beside the macro take up the rest, with the buffer's size
# for the last few ps. The clock lead then rests on cell delays and on the tree's own arrival
# near the tap, which routing keeps.
set register_mean [mean_clock_arrival core_clk slow]
puts [format "hookup: mean register arrival %.1f ps at SS" $register_mean]
set taps [tree_taps]
set driver_masters [lmap size {4 5 6f 8 10 12} {[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L}]

# Place the macro buffers beside the clock pins, on the channel side
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set index [dict size $macros]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -4.0 : 1.0}]
  set x [expr {[um $pin_x] + $side}]
  set y [um $pin_y]
  set tap [late_tap $taps [expr {$register_mean - $target_lead - 60.0 - $stage_delay}] $x $y]
  set buffer [odb::dbInst_create $block [lindex $driver_masters end] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  build_stages macro_clock_stage_$index [$buffer findITerm A] [tap_net $tap] 1 \
    [list [dbu [lindex $tap 2]] [dbu [lindex $tap 3]]]
  dict set macros [$inst getName] [dict create index $index tap $tap stages 1]
  puts [format "hookup: %s fed from %s (%.1f ps, %.1f um away)" [$inst getName] [lindex $tap 0] \
    [lindex $tap 1] [tap_distance $tap $x $y]]
}

proc macro_lead {record} {
  global register_mean
  return [macro_clock_lead [dict get $record index] $register_mean]
}
settle

# Add or remove a stage for each 18 ps off the target lead, then size the buffer for the rest,
# or move to an earlier tap where the clock lead is short with one stage and the largest buffer.
# Only one macro on each tap changes in a pass, since its change moves the others' leads too,
# and with all of them changed together the leads swung by up to 60 ps from pass to pass.
proc hang_macros {passes} {
  global block macros register_mean stage_delay driver_masters target_lead
  set taps [tree_taps]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set register_mean [mean_clock_arrival core_clk slow]
    set changed 0
    set touched {}
    dict for {name record} $macros {
      set lead [macro_lead $record]
      set error [expr {$lead - $target_lead}]
      if {abs($error) <= 5.0 || [dict exists $touched [lindex [dict get $record tap] 0]]} {
        continue
      }
      set index [dict get $record index]
      set buffer [$block findInst macro_clock_buffer_$index]
      set size [lsearch $driver_masters [$buffer getMaster]]
      set stages [dict get $record stages]
      if {$error >= $stage_delay / 2} {
        dict set record stages [expr {$stages + max(1, round($error / $stage_delay))}]
      } elseif {$error <= -$stage_delay / 2 && $stages > 1} {
        dict set record stages [expr {max(1, $stages - max(1, round(-$error / $stage_delay)))}]
      } elseif {$error > 0 && $size > 0} {
        $buffer swapMaster [lindex $driver_masters $size-1]
      } elseif {$error < 0 && $size < [llength $driver_masters] - 1} {
        $buffer swapMaster [lindex $driver_masters $size+1]
      } elseif {$error < 0 && $stages == 1} {
        lassign [$buffer getLocation] x y
        set latest [expr {[lindex [dict get $record tap] 1] + $error}]
        if {[catch {late_tap $taps $latest [um $x] [um $y]} tap]} {
          continue
        }
        dict set record tap $tap
      } else {
        continue
      }
      dict set touched [lindex [dict get $macros $name tap] 0] 1
      set tap [dict get $record tap]
      build_stages macro_clock_stage_$index [$buffer findITerm A] [tap_net $tap] [dict get $record stages] \
        [list [dbu [lindex $tap 2]] [dbu [lindex $tap 3]]]
      dict set macros $name $record
      incr changed
    }
    puts "hookup: pass $pass changed $changed macro clocks, leads [lmap record [dict values $macros] {format %.1f [macro_lead $record]}]"
    if {!$changed} {
      break
    }
    settle
  }
}
hang_macros 12
report_gates "after the macros were hung"
report_ports "after the macros were hung"

# Retime the gates against their registers' mean
set gate_masters [lmap size {2 3 4 5} {[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L}]
set gate_names [lsort [lmap record [gate_records] {[lindex $record 0] getName}]]
set upsized 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set means [clock_means]
  set taps [tree_taps]
  set touched {}
  set port_tree_cells [port_tree_cells]
  set changed 0
  foreach record [gate_records] {
    lassign $record inst clock registers lead
    set offset [expr {$registers - [dict get $means $clock]}]
    if {abs($offset) <= 10.0} {
      continue
    }
    set name clock_gate_delay_[lsearch -exact -sorted $gate_names [$inst getName]]
    set size [lsearch $gate_masters [$inst getMaster]]
    set stages [expr {[dict exists $chains $name] ? [lindex [dict get $chains $name] 1] : 0}]
    if {$offset > 0 && $offset < $stage_delay && $stages == 0 && $size >= 0 && $size < [llength $gate_masters] - 1} {
      $inst swapMaster [lindex $gate_masters $size+1]
      incr upsized
      incr changed
    } elseif {$clock eq "core_clk" && [dict exists $port_gates [$inst getName]] &&
              ![dict exists $port_tree_cells [$inst getName]]} {
      incr changed [retime_pin $name [$inst findITerm CLK] $offset $taps]
    } else {
      incr changed [retime_pin $name [$inst findITerm CLK] $offset {}]
    }
  }
  puts "hookup: pass $pass changed $changed gate clocks"
  if {!$changed} {
    break
  }
  settle
}
puts "hookup: [llength [dict keys $chains clock_gate_delay_*]] gates retimed, $upsized sizes up"
report_gates "after the gates were retimed"
report_ports "after the gates were retimed"

# Retime the leaf buffers that clock port registers directly against those registers' mean, since
# the port registers must be clocked within 45.5 ps of the mean at every corner
for {set pass 1} {$pass <= 4} {incr pass} {
  set mean [mean_clock_arrival core_clk slow]
  set taps [tree_taps]
  set touched {}
  set port_tree_cells [port_tree_cells]
  set changed 0
  set leaves 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(port_clock_|macro_clock_)} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [port_register_pin $iterm]} {
        lappend arrivals [clock_arrival [iterm_name $iterm]]
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    incr leaves
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    if {abs($offset) > 15.0} {
      set reach [expr {[dict exists $port_tree_cells [$inst getName]] ? {} : $taps}]
      incr changed [retime_pin port_leaf_delay_[$inst getName] [$inst findITerm A] $offset $reach]
    }
  }
  puts "hookup: pass $pass changed $changed of $leaves leaf buffers of port registers"
  if {!$changed} {
    break
  }
  settle
}
report_ports "after the leaf buffers of the port registers were retimed"

# Retime the port trees and the macros once more, since the later changes move the mean
retime_port_roots
hang_macros 6
retime_port_roots

# Report each macro's lead, the gates and the port registers once more
dict for {name record} $macros {
  set tap [dict get $record tap]
  set buffer [$block findInst macro_clock_buffer_[dict get $record index]]
  lassign [$buffer getLocation] x y
  puts [format "hookup: %s clock lead %.1f ps through %d stages and %s from %s, %.1f um away" $name \
    [macro_lead $record] [dict get $record stages] [[$buffer getMaster] getName] [lindex $tap 0] \
    [tap_distance $tap [um $x] [um $y]]]
}
report_gates "at the end"
report_ports "at the end"
report_clock_skew

write_db $::env(FLOW_STAGE)/4_2_hookup.odb
