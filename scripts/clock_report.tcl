# Clock tree report

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set failures 0
set warnings 0

# Report one target
proc judge {level text} {
  global failures warnings
  switch $level {
    pass { puts "clock_report: pass  $text" }
    warn { puts "clock_report: warn  $text"; incr warnings }
    default { puts "clock_report: FAIL  $text"; incr failures }
  }
}

# Propagate the clocks once a tree drives them. Without a tree, the clock port's own net reaches
# every register, and the clocks stay ideal with no insertion delay.
set widest 0
foreach port {clk apb_pclk} {
  set net [[$block findBTerm $port] getNet]
  set widest [expr {max($widest, [$net getITermCount])}]
}
set tree [expr {$widest <= 64}]
if {$tree} {
  set ::clock_tree_built 1
  puts "clock_report: clock tree found, clocks propagated"
} else {
  judge fail "no clock tree: a clock port's net has $widest pins, so the clocks stay ideal with insertion 0"
}

# Read the Liberty of both corners and of the typical one, whose clock-pin slew is judged. The
# flow's typical list is the one that the hand-off's typical timing model reads.
source $::env(FLOW_BUILD)/libraries.tcl
define_corners slow fast typical
foreach library $SLOW_LIB_FILES {
  read_liberty -corner slow $library
}
foreach library $TYPICAL_LIB_FILES {
  read_liberty -corner typical $library
}
foreach library $FAST_LIB_FILES {
  read_liberty -corner fast $library
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read extracted parasitics where given, for every corner since the kit has one set of rules, and
# estimate them from placement otherwise
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(FLOW_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Sort the clock pins: macros, clock gates and registers
set macro_pins {}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} {
    lappend macro_pins $pin
  } elseif {![string match ICG* $cell]} {
    lappend register_pins $pin
  }
}
set gates [lsort [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
puts "clock_report: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins"
if {[llength $macro_pins] != 17} {
  judge fail "[llength $macro_pins] macro clock pins, 17 expected"
}

# Find the port registers: those that capture from an input port or launch to an output port
# through combinational logic alone. Clock ports are left out, and ports held by case analysis
# reach nothing.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set port_cells [dict create]
foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs enabled] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells -trace_arcs enabled] {
  dict set port_cells [get_full_name $cell] 1
}

# Latency of a clock pin's rising edge at each clock and corner, midway between its early and
# late arrival, as port budgets count it; 0 for an ideal clock
proc latencies {pin} {
  global tree
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner clock kind]} {
        continue
      }
      set time [expr {$kind eq "prop" ? [$path arrival] * 1e12 : 0.0}]
      if {$corner eq "typical"} {
        continue
      }
      set key [list $clock $corner $side]
      dict set found $key [expr {[dict exists $found $key] ? ($side eq "min" ? min($time, [dict get $found $key]) : max($time, [dict get $found $key])) : $time}]
    }
    $paths finish
  }
  set result {}
  dict for {key time} $found {
    lassign $key clock corner side
    if {$side eq "min" && [dict exists $found [list $clock $corner max]]} {
      dict set result $clock $corner [expr {($time + [dict get $found [list $clock $corner max]]) / 2.0}]
    }
  }
  return $result
}

# Collect the latencies by clock, corner and group
sta::worst_slack_cmd max
set arrivals [dict create]
set register_latencies [dict create]
foreach pin $register_pins {
  set name [get_full_name $pin]
  set group [expr {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] ? "port" : "inner"}]
  dict set register_latencies $name [latencies $pin]
  dict for {clock corners} [dict get $register_latencies $name] {
    dict for {corner time} $corners {
      dict lappend arrivals [list $clock $corner all] [list $name $time]
      dict lappend arrivals [list $clock $corner $group] [list $name $time]
    }
  }
}
set macro_arrivals [dict create]
foreach pin $macro_pins {
  dict set macro_arrivals [get_full_name $pin] [latencies $pin]
  dict for {clock corners} [latencies $pin] {
    dict for {corner time} $corners {
      dict lappend arrivals [list $clock $corner macro] [list [get_full_name $pin] $time]
    }
  }
}

# Summarize one group of pins
proc spread {entries} {
  set times [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Report insertion, port register skew and macro lead for each clock and corner. Port registers
# should sit within 30 ps of the mean register arrival, and sign-off allows 45 ps (5% of the
# core period). Macro clock pins lead the registers by 40 to 60 ps at the slow corner.
foreach clock {core_clk apb_clk} {
  foreach corner {slow fast} {
    if {![dict exists $arrivals [list $clock $corner all]]} {
      judge fail "$clock $corner: no register reached"
      continue
    }
    lassign [spread [dict get $arrivals [list $clock $corner all]]] low mean high
    puts [format "clock_report: %-8s %-4s %5d registers,      insertion %6.1f min %6.1f mean %6.1f max ps" \
      $clock $corner [llength [dict get $arrivals [list $clock $corner all]]] $low $mean $high]

    # Compare the mean with the one that the SDC's port budgets count from
    if {$tree} {
      set reference [mean_clock_arrival $clock $corner]
      judge [expr {abs($reference - $mean) <= 0.5 ? "pass" : "fail"}] \
        [format "%s %s: mean register arrival %.1f ps, the SDC's %.1f ps" $clock $corner $mean $reference]
    }

    # Port registers against the mean
    if {[dict exists $arrivals [list $clock $corner port]]} {
      set ports [dict get $arrivals [list $clock $corner port]]
      lassign [spread $ports] port_low port_mean port_high
      puts [format "clock_report: %-8s %-4s %5d port registers, insertion %6.1f min %6.1f mean %6.1f max ps" \
        $clock $corner [llength $ports] $port_low $port_mean $port_high]
      set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $ports {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0]
      lassign $worst worst_pin skew
      set level [expr {$skew <= 30.0 ? "pass" : ($skew <= 45.0 ? "warn" : "fail")}]
      judge $level [format "%s %s: port registers within %.1f ps of the mean (target 30, limit 45), worst %s" \
        $clock $corner $skew $worst_pin]
    } else {
      judge fail "$clock $corner: no port register found"
    }

    # Macro clock pins ahead of the mean, all on the core clock
    if {$clock ne "core_clk"} {
      continue
    }
    if {[dict exists $arrivals [list $clock $corner macro]]} {
      lassign [spread [dict get $arrivals [list $clock $corner macro]]] macro_low macro_mean macro_high
      puts [format "clock_report: %-8s %-4s %5d macros,         insertion %6.1f min %6.1f mean %6.1f max ps" \
        $clock $corner [llength [dict get $arrivals [list $clock $corner macro]]] $macro_low $macro_mean $macro_high]
    }
    foreach pin [lsort [dict keys $macro_arrivals]] {
      if {![dict exists $macro_arrivals $pin $clock $corner]} {
        judge fail "$clock $corner: $pin has no clock"
        continue
      }
      set lead [expr {$mean - [dict get $macro_arrivals $pin $clock $corner]}]
      set text [format "%s %s: %s leads the mean by %.1f ps" $clock $corner $pin $lead]
      if {$corner eq "slow"} {
        judge [expr {$lead >= 40.0 && $lead <= 60.0 ? "pass" : "fail"}] "$text (40 to 60)"
      } else {
        puts "clock_report: $text"
      }
    }
  }
}

# The clock pins of the registers behind a gate, through any buffers
proc gate_registers {gate} {
  set found {}
  set nets [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

# Report each gate's lead over its own registers: the mean latency of the registers that it
# clocks less the latency of its clock pin
set leads [dict create]
foreach gate $gates {
  set gate_latency [latencies [get_pins $gate/CLK]]
  set registers [gate_registers $gate]
  set line [format "clock_report: gate %s, %d registers, lead" $gate [llength $registers]]
  dict for {clock corners} $gate_latency {
    dict for {corner time} $corners {
      set times {}
      foreach name $registers {
        if {[dict exists $register_latencies $name $clock $corner]} {
          lappend times [dict get $register_latencies $name $clock $corner]
        }
      }
      if {![llength $times]} {
        judge fail "$clock $corner: gate $gate clocks no register"
        continue
      }
      set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $time}]
      dict lappend leads [list $clock $corner] $lead
      append line [format " %.1f ps %s" $lead $corner]
    }
  }
  puts $line
}
dict for {key values} $leads {
  lassign $key clock corner
  puts [format "clock_report: %-8s %-4s %5d gates lead their registers by %.1f to %.1f ps, %.1f on average" \
    $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Judge the slew at every clock pin at the typical corner, rising and falling
set typical [sta::find_scene typical]
set worst_slew 0.0
set worst_pin ""
foreach pin [concat $register_pins $macro_pins [lmap gate $gates {get_pins $gate/CLK}]] {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set slew [string trim [$vertex slew_scenes_string $edge [list $typical] max 0 3]]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
judge [expr {$worst_slew <= 60.0 ? "pass" : "fail"}] \
  [format "clock-pin slew at most %.1f ps at the typical corner (limit 60), worst %s" $worst_slew $worst_pin]

# Verdict
set database [file tail $::env(FLOW_DATABASE)]
if {$warnings} {
  puts "clock_report: $warnings port skews above the 30 ps target, within the 45 ps limit"
}
if {$failures} {
  puts "clock_report: $failures targets missed in $database"
  exit 1
}
puts "clock_report: all targets met in $database"
