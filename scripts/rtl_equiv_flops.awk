# Flip-flop names for the RTL comparison

# Synthesis names every flip-flop after the register bit that it stores, with the cell type after
# the last dollar sign. The first pass finds each named flip-flop and its inverted output net. The
# second pass connects that output to a new net and drives the old net from a wire that carries
# the stored value under the register's name, so that every reader goes through the name that the
# comparison pairs. An older wire of that name is kept apart under the suffix .old.
#
# Synthesis also leaves copies of some registers without a name, such as the address register
# that a small memory's read port takes over. A copy shares its data and clock nets with the
# named flip-flop, so it holds the same value from the same start state. Its readers are moved to
# the named register, because an unpaired copy inside a counter's loop can never be proved.

FNR == 1 {
  pass++
}

# Find the wires that exist
pass == 1 && /^ *wire / {
  name = $0
  sub(/^ *wire +(\[[^]]*\] +)?/, "", name)
  sub(/ *;.*$/, "", name)
  declared[name] = 1
  next
}

# Find the flip-flops, their inputs and their outputs
pass == 1 && /^ *DFFHQN[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / {
  flop = $2
  clock = ""
  data = ""
  next
}
pass == 1 && flop != "" && /^ *\.CLK\(/ {
  clock = $0
  sub(/^ *\.CLK\(/, "", clock)
  sub(/\),? *$/, "", clock)
  next
}
pass == 1 && flop != "" && /^ *\.D\(/ {
  data = $0
  sub(/^ *\.D\(/, "", data)
  sub(/\),? *$/, "", data)
  next
}
pass == 1 && flop != "" && /^ *\.QN\(/ {
  net = $0
  sub(/^ *\.QN\(/, "", net)
  sub(/\) *$/, "", net)
  output_net[flop] = net
  if (flop ~ /^\\.*\$/) {
    register = flop
    sub(/\$[^$]*$/, "", register)
    register_of[flop] = register
    order[++count] = flop
    named_by_inputs[clock " " data] = register
  } else {
    inputs_of[flop] = clock " " data
    unnamed_order[++unnamed_count] = flop
  }
  flop = ""
  next
}
pass == 1 {
  next
}

# Match each unnamed flip-flop to the named one with the same inputs
pass == 2 && FNR == 1 {
  for (entry = 1; entry <= unnamed_count; entry++) {
    flop = unnamed_order[entry]
    if ((inputs_of[flop]) in named_by_inputs) {
      copy_of[flop] = named_by_inputs[inputs_of[flop]]
      copies++
    } else {
      unnamed++
      print flop > unnamed_list
    }
  }
}

# Move older wires with a register's name
pass == 2 && FNR == 1 {
  for (entry = 1; entry <= count; entry++) {
    register = register_of[order[entry]]
    print register > register_list
    if (register in declared) {
      moved[register " "] = 1
      renamed++
    }
  }
}
pass == 2 && /\\/ {
  line = $0
  result = ""
  while (match(line, /\\[^ ]+ /)) {
    token = substr(line, RSTART, RLENGTH)
    if (token in moved) {
      token = substr(token, 1, length(token) - 1) ".old "
    }
    result = result substr(line, 1, RSTART - 1) token
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = result line
}

# Connect each flip-flop to a net of its own
pass == 2 && /^ *DFFHQN[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / {
  flop = $2
}
pass == 2 && flop in register_of && /^ *\.QN\(/ {
  sub(/\.QN\(.*\)/, ".QN(" register_of[flop] ".qn )")
  flop = ""
}
pass == 2 && flop in copy_of && /^ *\.QN\(/ {
  sub(/\.QN\(.*\)/, ".QN(\\" flop ".qn )")
  flop = ""
}

# Drive the old output nets through the register wires
pass == 2 && /^endmodule/ {
  for (entry = 1; entry <= count; entry++) {
    flop = order[entry]
    register = register_of[flop]
    net = output_net[flop]
    if ((net " ") in moved) {
      net = net ".old"
    }
    print "  wire " register ".qn ;" > netlist
    print "  (* keep *) wire " register " ;" > netlist
    print "  assign " register " = ~" register ".qn ;" > netlist
    print "  assign " net " = ~" register " ;" > netlist
  }
  for (entry = 1; entry <= unnamed_count; entry++) {
    flop = unnamed_order[entry]
    if (!(flop in copy_of)) {
      continue
    }
    net = output_net[flop]
    if ((net " ") in moved) {
      net = net ".old"
    }
    print "  wire \\" flop ".qn ;" > netlist
    print "  assign " net " = ~" copy_of[flop] " ;" > netlist
  }
  printf "rtl_equiv: %d flip-flops named, %d older wires moved, %d copies joined to their register, %d flip-flops without a name\n", count, renamed, copies, unnamed
}

pass == 2 {
  print > netlist
}
