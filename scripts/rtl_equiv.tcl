# Netlist and RTL paired by name

yosys -import
set platform $::env(PLATFORM_DIR)
set rtl $::env(RTL_EQUIV_RTL)
set out $::env(RTL_EQUIV_OUT)

# Library lists
set macros {}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  lappend macros $platform/lib/NLDM/$macro.lib
}
set cells {}
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend cells {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
  }
}
set sequential [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# Read the RTL as synthesis reads it, the package first
log "rtl_equiv: reading the RTL"
set sources [concat $rtl/fmp_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl/*.sv] */fmp_pkg.sv]]]
read_liberty -lib {*}$macros
read_liberty -lib {*}$sequential
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top fmp {*}$sources
hierarchy -check -top fmp
yosys proc
flatten
delete t:\$scopeinfo
opt_clean

# Note the shape of each memory before its words become registers
set shapes {}
memory_collect
foreach cell [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
  set name [string range $cell [string length fmp/] end]
  set memory [string range [rtlil::get_param -string fmp $name MEMID] 1 end]
  dict set shapes $memory [list [rtlil::get_param -uint fmp $name SIZE] [rtlil::get_param -uint fmp $name WIDTH]]
}
log "rtl_equiv: [dict size $shapes] memories in the RTL"

# Map memories to registers and recode state machines as synthesis does
memory_map
opt_clean
fsm
splitnets
yosys rename fmp gold
design -stash gold

# Read the netlist with the cell functions from Liberty. The clock gate's latch is a state
# table that Yosys cannot read, so the clock gate stays a black box like the macros.
log "rtl_equiv: reading the netlist"
foreach library $cells {
  read_liberty -ignore_miss_func $library
}
read_liberty -lib -nooverwrite {*}$sequential
read_liberty -lib {*}$macros
read_verilog $::env(RTL_EQUIV_NETLIST)
hierarchy -check -top fmp

# Give widened memories the RTL's word names. Synthesis joins the words of a memory whose
# ports all span several words, so netlist word i bit k is RTL word i*f+k/width bit k%width.
set registers [split [string trim [exec cat $::env(RTL_EQUIV_REGISTERS)]] "\n"]
set words {}
foreach register $registers {
  if {[regexp {^\\(.*)\[([0-9]+)\]\[([0-9]+)\]$} $register -> memory word bit] && [dict exists $shapes $memory]} {
    if {![dict exists $words $memory] || [dict get $words $memory] <= $word} {
      dict set words $memory [expr {$word + 1}]
    }
  }
}
set moved 0
yosys cd fmp
foreach register $registers {
  if {![regexp {^\\(.*)\[([0-9]+)\]\[([0-9]+)\]$} $register -> memory word bit] || ![dict exists $shapes $memory]} {
    continue
  }
  lassign [dict get $shapes $memory] size width
  set factor [expr {$size / [dict get $words $memory]}]
  if {$factor > 1 && $bit >= $width} {
    yosys rename $memory\[$word\]\[$bit\] $memory\[[expr {$word * $factor + $bit / $width}]\]\[[expr {$bit % $width}]\]
    incr moved
  }
}
yosys cd ..
log "rtl_equiv: $moved register bits of widened memories renamed"

flatten
opt_clean
yosys rename fmp gate

# Pair the designs by name
log "rtl_equiv: pairing registers, ports, macros and clock gates by name"
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_status

# Narrow the proof to the points behind one netlist cell when asked. Such a run is for the
# planted fault alone, and the driver never gives it a pass.
set points equiv/t:\$equiv
set cone ""
if {[info exists ::env(RTL_EQUIV_CONE)]} {
  set cone $::env(RTL_EQUIV_CONE)
}
if {$cone ne ""} {
  select -set start equiv/c:*$cone.*
  select -assert-min 1 @start
  select -set logic @start %co*:-\$_DFF_P_:-\$equiv
  select -set points @logic t:\$equiv %i @logic w:* %i %co1 t:\$_DFF_P_ %i %co8 t:\$equiv %i %u
  set points @points
  log "rtl_equiv: only the points behind $cone"
}

# Save the paired design and its points for the shards
log "rtl_equiv: [llength [split [string trim [tee -q -s result.string select -list $points]] "\n"]] points to prove"
select -write $out/pairs.txt $points
write_rtlil $out/paired.il
log "rtl_equiv: paired design saved"
