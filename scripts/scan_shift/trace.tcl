# Scan chain trace for the shift simulation

set design $::env(SCAN_DESIGN)
set build $::env(SCAN_BUILD)
set platform $::env(PLATFORM_DIR)

# Read a database, or a netlist against the kit's LEF views
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $design
  link_design fmp
}
set block [ord::get_db_block]

# Collect the scan flip-flops
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
puts "trace: [dict size $scan_flops] scan flip-flops in [file tail $design]"

# Find the next scan input or scan output behind a net, through buffers and inverters. Returns the
# kind, the object and the inverters passed on the way.
proc successor {net} {
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverters]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        return [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $inverters]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $inverters
      } elseif {[regexp {^INV} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {$inverters + 1}]
      }
    }
  }
  return [list open "" 0]
}

# Walk each chain from its scan input
set lengths {}
set inversions {}
set failures 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set inverters 0
  set last "scan_in\[$chain\]"
  while {1} {
    lassign [successor $net] kind object passed
    incr inverters $passed
    if {$kind ne "flop"} {
      break
    }
    set name [$object getName]
    if {[dict get $scan_flops $name]} {
      set kind loop
      set object $name
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    set last $name
    incr flops
    set net [[$object findITerm QN] getNet]
  }

  # Count the flip-flops' own inversions, since SDFH cells have only QN
  set inverted [expr {($flops + $inverters) % 2}]
  lappend lengths $flops
  lappend inversions $inverted
  set text [format "chain %2d: %4d flip-flops, %d inverters, output %s" $chain $flops $inverters \
    [expr {$inverted ? "inverted" : "upright"}]]
  if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
    puts "trace: $text, ends at $object"
  } else {
    puts "trace: FAIL $text, [dict get {port "ends at" loop "runs into itself at" open "ends open after"} $kind] [expr {$kind eq "open" ? $last : $object}]"
    incr failures
  }
}

# Report flip-flops that no chain reaches
set unchained [dict size [dict filter $scan_flops value 0]]
if {$unchained} {
  puts "trace: FAIL $unchained scan flip-flops on no chain"
  incr failures
}

# Write the expected lengths and inversions for the testbench, chain 0 in the lowest bits
set header [open $build/chains.svh w]
puts $header "localparam logic \[511:0\] CHAIN_LENGTHS = {[join [lmap length [lreverse $lengths] {format "32'd%d" $length}] {, }]};"
puts $header "localparam logic \[15:0\] CHAIN_INVERTED = 16'b[join [lreverse $inversions] {}];"
close $header

# Write the netlist, with empty modules for cells that have no signal pins (taps, fill, decap)
write_verilog $build/netlist.v
set physical [open $build/physical.v w]
set written {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
  if {![llength $signals] && [$master getName] ni $written} {
    lappend written [$master getName]
    puts $physical "module [$master getName] ();\nendmodule"
  }
}
close $physical
puts "trace: netlist written, [llength $written] cell types without signal pins left empty"

if {$failures} {
  puts "trace: $failures chain faults"
  exit 1
}
