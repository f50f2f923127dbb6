# Scan chain faults

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

# The scan input behind a net, through buffers
proc next_scan_input {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "no scan input behind [$net getName]"
}

# The flip-flop at a position of a chain, counted from 0 at its scan input
proc flop_at {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set flop [[next_scan_input $net] getInst]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Cut chain 7 in its middle: flip-flop 400 of the chain keeps an open scan input
set cut [flop_at 7 400]
[$cut findITerm SI] disconnect

# Swap the links into flip-flop 100 of chains 3 and 4, so that each chain's head
# continues into the other's tail
set first [flop_at 3 100]
set second [flop_at 4 100]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net

puts "faults: chain 7 cut before [$cut getName]"
puts "faults: chains 3 and 4 swapped before [$first getName] and [$second getName]"
write_verilog $::env(FLOW_FAULT_NETLIST)
