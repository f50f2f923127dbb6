# Proof of one shard of the pairs

yosys -import
set out $::env(RTL_EQUIV_OUT)
set round $::env(RTL_EQUIV_ROUND)
set shard $::env(RTL_EQUIV_SHARD)
set depth $::env(RTL_EQUIV_SEQ)
set prefix $out/round${round}_shard$shard
set chunk_size 200

# Read the paired design and this shard's points
read_rtlil $out/paired.il
hierarchy -top equiv
set points [split [string trim [exec cat $prefix.points]] "\n"]
set total [llength $points]
log "rtl_equiv: round $round shard $shard has $total points"

# Prove the points a chunk at a time to report progress. Each pair is proved from the pairs
# up to $depth cycles back.
set tried 0
set open 0
for {set first 0} {$first < $total} {incr first $chunk_size} {
  set chunk [lrange $points $first [expr {$first + $chunk_size - 1}]]
  set file [open $prefix.chunk w]
  puts $file [join $chunk "\n"]
  close $file
  select -read $prefix.chunk
  equiv_simple -seq $depth -ignore-unknown-cells
  set status [tee -q -s result.string equiv_status]
  select -clear

  # Count the points left open
  if {![regexp {Found ([0-9]+) \$equiv cells} $status -> found] || $found != [llength $chunk]} {
    log "rtl_equiv: round $round shard $shard lost track of its points"
    exit 1
  }
  set left 0
  regexp {Found a total of ([0-9]+) unproven} $status -> left
  incr tried $found
  incr open $left
  log "rtl_equiv: round $round shard $shard tried $tried of $total points and left $open unproven"
}

# List the unproven points of the whole shard
select -read $prefix.points
tee -q -o $prefix.status equiv_status
select -clear

# Mark the shard as finished
set file [open $prefix.done w]
puts $file "$total $open"
close $file
log "rtl_equiv: round $round shard $shard finished"
