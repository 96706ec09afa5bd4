# Timing ECO on the routed chip

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# Mode, and the database and parasitics to start from and to write
set eco_mode $::env(ECO_MODE)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build/$eco_in.odb
read_corners
read_mode_sdc $eco_mode
set_propagated_clock [all_clocks]
set_flow_rc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${clock_min_layer}-${clock_max_layer}

# Time the routed chip
# The parasitics of the stage before are read from file. Extraction in this
# session would drop the router's patches and leave wires that the router
# cannot read again (DRT-1010).
read_corner_spefs $build/$eco_in.spef
puts [format "eco: mode %s, before WNS %.3f ns, hold WNS %.3f ns" $eco_mode \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Record where every cell stands
foreach inst [$block getInsts] {
  set location([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Let the global router follow the edits
remove_fillers
global_route -start_incremental
set count 0
set touched {}

# Split clock buffers and gates that drive more than eight loads
# The tree stage splits them already; routing repairs can add loads again.
lappend touched {*}[split_clock_fanout eco_clock_split]

# Repair slew, capacitance and fanout of the test nets
# Case analysis holds the test mode, scan enable and BIST select constant in
# mode func, and the resizer leaves a constant net alone, so they are freed.
if {$eco_mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins $bist_sel_pin]
  estimate_parasitics -placement
  repair_design
  read_mode_sdc $eco_mode
  set_propagated_clock [all_clocks]
  read_corner_spefs $build/$eco_in.spef
}

# Put delay cells in front of the hold endpoints below the margin
# Each cell is placed beside its pin. A round times the new cells with no
# wire, and the next round adds a cell where a pin still misses.
set eco_hold_margin 0.05
set eco_short_cell sg13g2_buf_1
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_long_cell sg13g2_dlygate4sd3_1
for {set round 0} {$round < 6} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
      lappend endpoints [list $pin [get_property $path slack]]
    }
  }
  puts "eco: round $round, [llength $endpoints] hold endpoints below $eco_hold_margin ns"
  if {![llength $endpoints]} {
    break
  }
  foreach entry $endpoints {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set place [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    if {$slack < -0.4} {
      set cell $eco_long_cell
    } elseif {$slack < -0.1} {
      set cell $eco_delay_cell
    } else {
      set cell $eco_short_cell
    }
    lappend touched [[$iterm getNet] getName]
    incr count
    # Name the cell and net, since the tool's own naming stops here
    insert_buffer -buffer_cell $cell -load_pins $pin -location $place \
      -buffer_name eco_${eco_mode}_hold_$count -net_name eco_${eco_mode}_net_$count
    lappend touched eco_${eco_mode}_net_$count
  }
}
puts "eco: $count cells added"
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists location($name)] && $location($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/eco_${eco_mode}_congestion.rpt
detailed_route -output_drc $reports/eco_${eco_mode}_drc.rpt -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $reports/eco_${eco_mode}_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $reports/eco_${eco_mode}_antennas.txt

# Stop on a core net that is left without wires
# Nets on pads join their bond pads by abutment and are left out.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set core 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isCore] && ![$master isBlock]} {
      set core 0
    }
  }
  if {$core} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the chip ahead of extraction, which drops the router's patches
write_db $build/$eco_out.odb
write_def $build/$eco_out.def
write_verilog $build/$eco_out.v

# Time the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_out.spef
read_corner_spefs $build/$eco_out.spef
set report $reports/eco_${eco_mode}_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
puts [format "eco: mode %s, after WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $eco_mode \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
