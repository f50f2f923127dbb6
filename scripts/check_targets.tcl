# Targets outside sign-off

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set failures 0

# Report one target
proc judge {passed text} {
  global failures
  if {$passed} {
    puts "check_targets: pass  $text"
  } else {
    puts "check_targets: FAIL  $text"
    incr failures
  }
}

# A figure that the floorplan stored with the design, or nothing
proc stored {kind name} {
  set found [odb::db${kind}Property_find [ord::get_db_block] $name]
  return [expr {$found eq "NULL" ? "" : [$found getValue]}]
}

# Count standard cells by threshold voltage. Tap, fill and decap cells carry no logic and stay out
# of the count, as do the macros.
set flavors [dict create L 0 SL 0 R 0 SRAM 0]
set physical 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavor]} {
    dict incr flavors $flavor
  } else {
    lappend others $name
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
puts [format "check_targets: %d standard cells: %d LVT, %d SLVT, %d RVT, %d SRAM flavor; %d tap, fill and decap cells left out" \
  $cells [dict get $flavors L] [dict get $flavors SL] [dict get $flavors R] [dict get $flavors SRAM] $physical]
judge [expr {![llength $others]}] "[llength $others] standard cells of unknown flavor[expr {[llength $others] ? ": [lrange [lsort -unique $others] 0 4]" : ""}]"
set share [expr {$cells ? 100.0 * [dict get $flavors SL] / $cells : 100.0}]
judge [expr {$cells > 0 && $share <= 25.0}] [format "SLVT share %.1f%% of standard cells (at most 25%%)" $share]

# Check the outline: the base die is 1.3 times as tall as wide, and the reduced one keeps its
# width and is shorter
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set outline [stored String outline]
set base_die_height [stored Double base_die_height]
if {$outline eq "" || $base_die_height eq ""} {
  judge 0 "outline unknown: the database has no outline or base_die_height figure from the floorplan"
  set outline base
  set base_die_height $die_height
}
set aspect [expr {$base_die_height / $die_width}]
judge [expr {abs($aspect - 1.3) <= 0.013}] [format "base die %.2f x %.2f um, aspect %.3f (1.3)" $die_width $base_die_height $aspect]
if {$outline eq "base"} {
  judge [expr {abs($die_height - $base_die_height) < 0.001}] [format "base outline, die height %.2f um" $die_height]
} else {
  judge [expr {$die_height < $base_die_height}] \
    [format "reduced outline, die height %.2f um, %.2f um off the south" $die_height [expr {$base_die_height - $die_height}]]
}

# Check the planned cells' utilization of the core: 48% for the base outline, 55% for the reduced
# one. The cells placed now, repair and clock tree included, are reported beside it.
set target [expr {$outline eq "base" ? 48.0 : 55.0}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set planned_area [stored Double planned_area]
if {$planned_area eq ""} {
  judge 0 "planned utilization unknown: the database has no planned_area figure from the floorplan"
} else {
  set planned [expr {100.0 * $planned_area / $core_area}]
  judge [expr {abs($planned - $target) <= 0.5}] [format "planned utilization %.1f%% of a %.0f um2 core (%.0f%%)" $planned $core_area $target]
}
set used 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set used [expr {$used + [master_area [$inst getMaster]]}]
  }
}
puts [format "check_targets: cells and macros now cover %.1f%% of the core" [expr {100.0 * $used / $core_area}]]

# Check pin edges by interface. West and east pins stand in the northern 85% of the base outline's
# edge, counted from the north edge, since the reduced outline removes the south strip.
set misplaced {}
set outside_band {}
set counts [dict create west 0 north 0 east 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    miss_* - replay_* { set edge west }
    upcall_* { set edge north }
    install_* - drained_* { set edge east }
    default { set edge south }
  }
  dict incr counts $edge
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {![llength $boxes]} {
    lappend misplaced "$name (no pin)"
  }
  foreach shape $boxes {
    switch $edge {
      west { set right [expr {[$shape xMin] == [$die xMin]}] }
      east { set right [expr {[$shape xMax] == [$die xMax]}] }
      north { set right [expr {[$shape yMax] == [$die yMax]}] }
      south { set right [expr {[$shape yMin] == [$die yMin]}] }
    }
    if {!$right} {
      lappend misplaced $name
    }
    set depth [um [expr {[$die yMax] - ([$shape yMin] + [$shape yMax]) / 2}]]
    if {$edge in {west east} && $depth > 0.85 * $base_die_height} {
      lappend outside_band [format "%s %.1f um from the north" $name $depth]
    }
  }
}
judge [expr {![llength $misplaced]}] [format "pins on their edges (%d west, %d north, %d east, %d south)%s" \
  {*}[dict values $counts] [expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]]
judge [expr {![llength $outside_band]}] [format "west and east pins within %.1f um of the north edge%s" \
  [expr {0.85 * $base_die_height}] [expr {[llength $outside_band] ? ": [lrange $outside_band 0 4]" : ""}]]

# Verdict
if {$failures} {
  puts "check_targets: $failures targets missed in [file tail $::env(FLOW_DATABASE)]"
  exit 1
}
puts "check_targets: all targets met in [file tail $::env(FLOW_DATABASE)]"
