# Hand-off views

source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOW_STAGE)/6_final.odb
set views $::env(FLOW_VIEWS)
file mkdir $views
set block [ord::get_db_block]

# Abstract, netlist and the pin plan are the same at every corner, so the first session writes them
if {$::env(FLOW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fmp.lef
  write_verilog $views/fmp.v

  # List each pin with its edge, layer and centre; the supply pins are straps over the whole area
  set die [$block getDieArea]
  set plan [open $views/fmp_pins.csv w]
  puts $plan "pin,direction,edge,layer,x_um,y_um"
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [expr {[$bterm getSigType] in {POWER GROUND} ? "area" :
                        $x <= [$die xMin] + [dbu 1.0] ? "west" : $x >= [$die xMax] - [dbu 1.0] ? "east" :
                        $y <= [$die yMin] + [dbu 1.0] ? "south" : "north"}]
        puts $plan [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
          $edge [[$box getTechLayer] getName] [um $x] [um $y]]
      }
    }
  }
  close $plan
  puts "handoff: wrote fmp.lef, fmp.v and fmp_pins.csv"
}

# Extract the parasitics and write the timing model of this session's corner alone. With several
# corners loaded, the fast model would carry the slow clock-to-output delays and hide hold misses
# at the top level.
source $::env(FLOW_BUILD)/libraries.tcl
set corner $::env(FLOW_CORNER)
if {$corner ni {slow typical fast}} {
  error "FLOW_CORNER must be slow, typical or fast, not $corner"
}
define_corners $corner
foreach library [set [string toupper $corner]_LIB_FILES] {
  read_liberty $library
}
set ::clock_tree_built 1

# Read the constraints without the input driver, which the timing model would otherwise count
# into every arc from an input
set file [open $::env(FLOW_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set model_sdc $::env(FLOW_STAGE)/fmp_model_$corner.sdc
set file [open $model_sdc w]
puts $file $constraints
close $file
read_sdc $model_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/fmp_$corner.spef
read_spef $views/fmp_$corner.spef
write_timing_model -library_name fmp_$corner -cell_name fmp $views/fmp_$corner.lib
puts "handoff: wrote fmp_$corner.spef and fmp_$corner.lib"
