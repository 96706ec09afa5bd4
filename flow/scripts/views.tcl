# Hand-off views

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

set view_corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
read_db $build/6_final.odb

# Read one corner only
# With several corners in one session the fast model gets the slow
# clock-to-output delays, which would hide hold misses at the next level.
set corner_views {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
}
set found 0
foreach {name std io sram} $corner_views {
  if {$name ne $view_corner} {
    continue
  }
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${std}.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_${io}.lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${sram}.lib
  }
  set found 1
}
if {!$found} {
  error "unknown corner $view_corner"
}

# Extract parasitics
set_flow_rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_extracted.spef
scale_spef $views/${top}_extracted.spef $views/${top}_${view_corner}.spef $view_corner
file delete $views/${top}_extracted.spef
read_spef $views/${top}_${view_corner}.spef

# Write the timing model of mode func
# The sign-off form of the constraints is read, with the TS clock on its port.
# Its board driving cell is left out, because the model would otherwise count
# that cell's delay into every arc from an input (0.15 to 0.18 ns at
# typical from a clock pin), and the board's own driver is added where the
# model is used.
set ::minke_mode func
set ::minke_flow 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $root/flow/sdc/minke_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_${view_corner} $views/${top}_${view_corner}.lib

# Keep the timing model to the signal ports
# The model lists the supply nets as plain input pins, which the netlist does
# not have, so they are taken out. The LEF carries them as supply pins.
set lib_file $views/${top}_${view_corner}.lib
set handle [open $lib_file]
set text [read $handle]
close $handle
foreach supply {VDD VSS IOVDD IOVSS} {
  set pattern [format {\n[ ]*pin\("%s"\) \{[^\}]*\}} $supply]
  set count [regsub -all $pattern $text "" text]
  if {$count != 1} {
    error "views: supply pin $supply found $count times in $lib_file"
  }
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
puts "views: $view_corner written"

# Write the corner-free views once, with the slow corner
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/${top}.lef
  write_verilog -remove_cells [concat $filler_cells $io_fillers] $views/${top}.v
  puts "views: lef and netlist written"
}
