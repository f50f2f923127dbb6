# Clock faults

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

# Find the register that drives apb_prdata[0], through buffers and inverters
set net [[$block findBTerm {apb_prdata[0]}] getNet]
while {1} {
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}

# Put a delay cell between the tree and the register's clock pin
set clock_pin [$driver findITerm CLK]
set tree_net [$clock_pin getNet]
$clock_pin disconnect
set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L] clock_fault_delay]
lassign [$driver getLocation] x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED
[$delay findITerm A] connect $tree_net
set delayed_net [odb::dbNet_create $block clock_fault_net]
[$delay findITerm Y] connect $delayed_net
$clock_pin connect $delayed_net
global_connect

puts "faults: a delay cell ahead of [$driver getName]/CLK"
write_db $::env(FLOW_FAULT_DATABASE)
