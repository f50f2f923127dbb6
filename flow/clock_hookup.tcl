# Macro clocks

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_STAGE)/4_1_cts.odb
read_timing $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest arrival of a rising clock edge at a pin in ps, at the slow corner
proc late_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at $pin"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Nets of the free-running core clock tree, with their driver's arrival and place. The walk
# from the clock port passes buffers only, so no macro is hung behind a clock gate.
proc tree_taps {} {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      lappend nets [$output getNet]
      lassign [$inst getLocation] x y
      set pin [$inst getName]/Y
      lappend taps [list $pin [late_arrival $pin] [um $x] [um $y]]
    }
  }
  return $taps
}

# Hang each macro on the register tree through a buffer of its own. The macros' clock pins must
# lead the mean register arrival by 40 to 60 ps at SS. Each buffer is fed from a nearby tree net
# that arrives early enough, and delay stages between that net and the buffer take up the rest.
set register_mean [mean_clock_arrival core_clk slow]
sta::worst_slack_cmd max
puts [format "hookup: mean register arrival %.1f ps at SS" $register_mean]
set taps [tree_taps]
set block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set target_lead 50.0
set tolerance 8.0

# The nearest tap that arrives no later than a time, weighing each ps of extra delay as 2 um
proc early_tap {taps latest x y} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap pin arrival tap_x tap_y
    if {$arrival > $latest} {
      continue
    }
    set cost [expr {abs($tap_x - $x) + abs($tap_y - $y) + 2.0 * ($latest - $arrival)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} {
    error "no clock tree net arrives before $latest ps"
  }
  return $best
}

proc tap_net {tap} {
  return [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $tap 0]]]]
}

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
  set tap [early_tap $taps [expr {$register_mean - $target_lead - 30.0}] $x $y]
  set buffer [odb::dbInst_create $block $driver_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [tap_net $tap]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set macros [$inst getName] [dict create index $index tap $tap stages 0 x $x y $y]
  puts [format "hookup: %s fed from %s (%.1f ps)" [$inst getName] [lindex $tap 0] [lindex $tap 1]]
}

proc macro_lead {record} {
  global register_mean
  set index [dict get $record index]
  set pin [get_pins -of_objects [get_nets macro_clock_$index] -filter "direction == input"]
  return [expr {$register_mean - [late_arrival [get_full_name $pin]]}]
}

# Rebuild the chain of delay stages between a macro's tap and its buffer
proc build_chain {record} {
  global block stage_master
  set index [dict get $record index]
  for {set stage 0} {[$block findInst macro_clock_stage_${index}_$stage] ne "NULL"} {incr stage} {
    odb::dbInst_destroy [$block findInst macro_clock_stage_${index}_$stage]
    odb::dbNet_destroy [$block findNet macro_clock_stage_${index}_${stage}_out]
  }
  set input [[$block findInst macro_clock_buffer_$index] findITerm A]
  $input disconnect
  set source [tap_net [dict get $record tap]]
  for {set stage 0} {$stage < [dict get $record stages]} {incr stage} {
    set cell [odb::dbInst_create $block $stage_master macro_clock_stage_${index}_$stage]
    set net [odb::dbNet_create $block macro_clock_stage_${index}_${stage}_out]
    $net setSigType CLOCK
    $cell setLocation [dbu [dict get $record x]] [dbu [expr {[dict get $record y] + 0.27 * ($stage + 1)}]]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $net
    set source $net
  }
  $input connect $source
}

proc settle {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
settle

# Add a stage for each 20 ps of surplus lead, or move to an earlier tap where a lead is short
for {set pass 1} {$pass <= 8} {incr pass} {
  set changed 0
  dict for {name record} $macros {
    set lead [macro_lead $record]
    if {abs($lead - $target_lead) <= $tolerance} {
      continue
    }
    set stages [dict get $record stages]
    if {$lead > $target_lead} {
      dict set record stages [expr {$stages + max(1, round(($lead - $target_lead) / 20.0))}]
    } elseif {$stages > 0} {
      dict set record stages [expr {max(0, $stages - max(1, round(($target_lead - $lead) / 20.0)))}]
    } else {
      set latest [expr {[lindex [dict get $record tap] 1] - ($target_lead - $lead)}]
      dict set record tap [early_tap $taps $latest [dict get $record x] [dict get $record y]]
    }
    build_chain $record
    dict set macros $name $record
    incr changed
  }
  puts "hookup: pass $pass changed $changed macro clocks"
  if {!$changed} {
    break
  }
  settle
}

# Report each macro's lead
dict for {name record} $macros {
  puts [format "hookup: %s clock lead %.1f ps through %d stages" $name [macro_lead $record] [dict get $record stages]]
}
report_clock_skew

write_db $::env(FLOW_STAGE)/4_2_hookup.odb
