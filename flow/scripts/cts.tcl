# Clock tree and timing repair

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_db $build/4_place.odb
read_corners
set_flow_rc $clock_min_layer
set block [ord::get_db_block]
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${clock_min_layer}-${clock_max_layer}
set_dont_use $dont_use

# Place each clock gate at the centre of what it gates
# A gate sits by its enable logic after placement, often far from its
# registers, and would then drive a long wire at the head of its branch.
# Moved to the centre of its loads, it drives the short head of a branch
# that the tree builder grows from there. The enable path has most of the
# cycle to spare.
set dbu [$block getDefUnits]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  incr moved
}
detailed_placement
puts "cts: $moved clock gates moved to the centre of their loads"

# Take the macro clock pins off the register tree
# Each macro gets a branch of its own after the register tree is built, so
# that its offset ahead of its pin-edge registers comes from where the
# branch leaves the tree, not from delay cells.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend macro_clock_pins [$inst getName] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clock_pins] macros taken off the tree"

# Build one tree from the clock pad in mode capture
# In capture the test clock reaches every register through the sample and
# SPI clock muxes, so the tree builder balances those branches against the
# core's, and shift and capture hold need no delay cells there. The
# functional sample and SPI clocks then reach the same branches from their
# own pads. Clock wires are estimated on Metal4, where they are routed, and
# the buffers stand 400 um apart, since on Metal4 such a wire adds less delay
# and slew than a buffer. Leaves of eight registers at most are 4x buffers
# and the levels above them 8x, since a 16x cell takes four times the
# input capacitance and internal power of a 4x one for a load that the 4x
# drives within the slew limit.
read_mode_sdc capture
set start [clock seconds]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -tree_buf $cts_tree_buffer \
  -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -balance_levels -apply_ndr none -repair_clock_nets \
  -dont_use_dummy_load
puts "cts: clock tree took [expr {[clock seconds] - $start}] s"
global_connect

# Move each gate's first buffers beside it
# The gate cell comes in one weak size, so its own output wire is kept
# short and the branch's strong buffers drive the long ones.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$load getMaster] getName]]} {
      $load setLocation $x $y
      incr moved
    }
  }
}
detailed_placement
puts "cts: $moved clock buffers moved to their clock gates"

# Split clock drivers over the fanout limit before the tree is tuned
# A split adds a buffer level to its branch, so it comes ahead of the leaf
# sizing and the gate and macro offsets that depend on the arrivals.
puts "cts: [llength [split_clock_fanout cts_clock_split]] nets split or made for the fanout limit"
detailed_placement

# Delay the TS data behind its forwarded clock
# ts_clk leaves through a buffer that the TS data does not pass, so each TS
# data output gets a delay cell beside its pad, longer than that buffer at
# every corner. The outputs have 70 ns of their 179 ns period to spare, so
# no later setup repair takes the cells out.
set ts_delay_count 0
foreach port [get_ports {ts_valid ts_sync ts_err ts_data[*]}] {
  set net [core_net_of_port [get_name $port]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "c2p"} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {[$box xCenter] / double([$block getDefUnits])}] [expr {[$box yCenter] / double([$block getDefUnits])}]]
    incr ts_delay_count
    insert_buffer -buffer_cell $ts_delay_cell -load_pins [get_pins [[$iterm getInst] getName]/c2p] -location $location \
      -buffer_name ts_data_delay_$ts_delay_count -net_name ts_data_delay_net_$ts_delay_count
  }
}
detailed_placement
puts "cts: $ts_delay_count TS outputs delayed behind ts_clk"

# Time the built tree
# The constraints are read again so that every clock is propagated.
read_mode_sdc func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size each leaf to its load
# A leaf is a clock buffer that drives registers only. It becomes a 2x
# buffer, and goes back to 4x if one of its registers then sees more than
# leaf_slew_limit at the slow corner, which leaves room for the routed
# wire under sign-off's 150 ps at the typical corner.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $cts_leaf_buffer} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clocked_register [$iterm getInst]]} {
      set registers 0
    }
  }
  if {$registers} {
    lappend leaves $inst
  }
}
foreach inst $leaves {
  replace_cell [$inst getName] $cts_small_leaf_buffer
}
estimate_parasitics -placement
set restored 0
foreach inst $leaves {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > $leaf_slew_limit} {
    replace_cell [$inst getName] $cts_leaf_buffer
    incr restored
  }
}
estimate_parasitics -placement
puts "cts: [expr {[llength $leaves] - $restored}] of [llength $leaves] leaves made 2x, $restored kept 4x for slew"

# Branch helpers
# A branch leaves the tree at a tap net through a head buffer placed beside
# the tap's driver, so that its own wire does not load the tree net.
proc make_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * [$block getDefUnits])}] [expr {int($y * [$block getDefUnits])}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc tap_distance {entry spot} {
  return [expr {abs([dict get $entry x] - [lindex $spot 0]) + abs([dict get $entry y] - [lindex $spot 1])}]
}
# Expected arrival at the branch's end, from a tap
# The model's base and wire terms are the head's delay and its trunk on
# Metal4; correction is the error that the branch measured at its last tap.
proc branch_arrival {entry spot correction} {
  return [expr {[dict get $entry arrival] + $::branch_base_delay + [tap_distance $entry $spot] * $::branch_wire_delay
    + $correction}]
}
# A tap must not make the branch later than its target, so delay cells can
# fill the rest. Where no tap within reach is early enough, the earliest
# one is taken.
proc choose_tap {nets target spot correction} {
  set best ""
  set best_cost 1e9
  set earliest ""
  set earliest_arrival 1e9
  dict for {name entry} $nets {
    if {[dict get $entry leaf] || [dict get $entry loads] >= $::cts_cluster_size
        || [regexp {^(macro|gate)_clock_} $name]} {
      continue
    }
    set distance [tap_distance $entry $spot]
    if {$distance > $::branch_reach} {
      continue
    }
    set expected [branch_arrival $entry $spot $correction]
    if {$expected < $earliest_arrival} {
      set earliest $name
      set earliest_arrival $expected
    }
    if {$expected > $target + $::macro_offset_tolerance} {
      continue
    }
    set cost [expr {$target - $expected + $distance * $::macro_tap_distance_cost}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    return $earliest
  }
  return $best
}
proc connect_tap {head net nets} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set input [[$block findInst $head] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [$block findNet $net]
  [$block findInst $head] setLocation [expr {int([dict get $nets $net x] * $dbu)}] [expr {int([dict get $nets $net y] * $dbu)}]
  rebuild_trunk $head
}

# Repeat a long branch wire
# A branch that crosses the core from an early tap gets an 8x repeater every
# branch_repeater_spacing, as the tree builder spaces its own buffers, so
# that its delay grows with the length and not with its square. The old
# repeaters go first, since the head may have moved.
proc rebuild_trunk {head} {
  set block [ord::get_db_block]
  set head_inst [$block findInst $head]
  set output [$head_inst findITerm X]
  set net [$output getNet]
  set index 0
  while {[set repeater [$block findInst ${head}_repeater_$index]] ne "NULL"} {
    set next [[$repeater findITerm X] getNet]
    $output disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    $output connect $next
    set net $next
    incr index
  }
  set end ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set end $iterm
    }
  }
  lassign [$head_inst getLocation] x0 y0
  set box [$end getBBox]
  set x1 [$box xCenter]
  set y1 [$box yCenter]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDefUnits])}]
  set count [expr {int($length / $::branch_repeater_spacing)}]
  set master [[ord::get_db] findMaster $::branch_repeater]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set fraction [expr {($index + 1.0) / ($count + 1.0)}]
    set repeater [odb::dbInst_create $block $master ${head}_repeater_$index]
    $repeater setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    $repeater setPlacementStatus PLACED
    set link [odb::dbNet_create $block ${head}_link_$index]
    $output disconnect
    $output connect $link
    [$repeater findITerm A] connect $link
    [$repeater findITerm X] connect $net
    set net $link
  }
}
# Bring late gated branches up to the free registers
# The tree builder hangs each clock gate at the end of a leaf level and
# grows the gated branch below it, so a gated register comes up to 1.3 ns
# after a free one, and the difference becomes hold work. Each gate whose
# registers' median arrival is later than the free registers' by more than
# gate_balance_tolerance takes its clock from an earlier net through a head
# buffer, in rounds that correct by the measured error. Gates inside a gated
# branch are then balanced within it the same way.
proc gate_registers {gate} {
  set block [ord::get_db_block]
  set found {}
  foreach name [clock_tree_nets [[[[$block findInst $gate] findITerm GCLK] getNet] getName]] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [is_clocked_register [$iterm getInst]]} {
        lappend found [[$iterm getInst] getName]
      }
    }
  }
  return $found
}
proc tree_gates {root} {
  set block [ord::get_db_block]
  set found {}
  foreach name [clock_tree_nets $root] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::clock_gate_cells
          && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [[$iterm getInst] getName]
      }
    }
  }
  return $found
}
set free_registers {}
foreach name [clock_tree_nets core_clk] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [is_clocked_register [$iterm getInst]]} {
      lappend free_registers [[$iterm getInst] getName]
    }
  }
}
set gate_target [median_arrival $free_registers]
puts [format "cts: %d free registers, median arrival %.3f ns" [llength $free_registers] $gate_target]
set head_count 0
set roots [list core_clk]
set gate_corrections [dict create]
while {[llength $roots]} {
  set branch_root [lindex $roots 0]
  set roots [lrange $roots 1 end]
  set gates [tree_gates $branch_root]
  if {![llength $gates]} {
    continue
  }
  set tap_nets [clock_tree_nets $branch_root]
  set heads [dict create]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set nets [tap_arrivals $tap_nets]
    set retaps {}
    foreach gate $gates {
      set registers [gate_registers $gate]
      if {![llength $registers]} {
        continue
      }
      set late [expr {[median_arrival $registers] - $gate_target}]
      puts [format "cts: round %d, gate %s, %d registers %.3f ns after the free ones" $round $gate [llength $registers] $late]
      if {abs($late) <= $gate_balance_tolerance || ($late < 0 && ![dict exists $heads $gate])} {
        continue
      }
      set clock_pin [[$block findInst $gate] findITerm CLK]
      set box [$clock_pin getBBox]
      set spot [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
      set arrival [get_property [sta::find_pin $gate/CLK] arrival_max_rise]
      set correction 0.0
      if {[dict exists $heads $gate]} {
        set tap [[[[$block findInst [dict get $heads $gate]] findITerm A] getNet] getName]
        set correction [expr {[dict get $gate_corrections $gate] + $arrival - [branch_arrival [dict get $nets $tap] $spot [dict get $gate_corrections $gate]]}]
      }
      dict set gate_corrections $gate $correction
      set tap [choose_tap $nets [expr {$arrival - $late}] $spot $correction]
      if {$tap eq ""} {
        puts "cts: no earlier tap for gate $gate"
        continue
      }
      if {[dict exists $heads $gate] && $tap eq [[[[$block findInst [dict get $heads $gate]] findITerm A] getNet] getName]} {
        continue
      }
      lappend retaps [list $gate $tap $spot]
      dict set nets $tap loads [expr {[dict get $nets $tap loads] + 1}]
    }
    if {![llength $retaps]} {
      break
    }
    foreach entry $retaps {
      lassign $entry gate tap spot
      if {![dict exists $heads $gate]} {
        incr head_count
        set head [make_buffer gate_clock_head_$head_count $gate_head_buffer {*}$spot]
        set net [odb::dbNet_create $block gate_clock_net_$head_count]
        set clock_pin [[$block findInst $gate] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        [$head findITerm X] connect $net
        dict set heads $gate [$head getName]
      }
      connect_tap [dict get $heads $gate] $tap $nets
    }
    global_connect
    detailed_placement
  }
  foreach gate $gates {
    lappend roots [[[[$block findInst $gate] findITerm GCLK] getNet] getName]
  }
}
puts "cts: $head_count clock gates moved up the tree"

# Hang each macro on a branch of its own
# The macros' address, data and enable inputs need their clock 0.7 to 0.9 ns
# ahead of the pin-edge registers. Each macro's clock pins get a branch of
# two buffers: a head beside the net of the functional clock tree whose
# arrival gives that offset, and a foot beside the macro. The head keeps the
# branch's long wire off the tree net. Rounds then move a branch that landed
# outside the window, by the error that the last round measured.
set tap_nets [clock_tree_nets core_clk]
set branch_count 0
set branches [dict create]
dict for {macro pins} $macro_clock_pins {
  set nets [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  if {$nets ne "core_clk"} {
    error "cts: $macro clock pins on $nets, not on core_clk"
  }
  set x 0
  set y 0
  foreach pin $pins {
    set box [[[$block findInst $macro] findITerm [lindex $pin 0]] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set spot [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
  incr branch_count
  set head [make_buffer macro_clock_head_$branch_count $macro_head_buffer {*}$spot]
  set foot [make_buffer macro_clock_branch_$branch_count $macro_branch_buffer {*}$spot]
  set trunk [odb::dbNet_create $block macro_clock_trunk_$branch_count]
  set net [odb::dbNet_create $block macro_clock_net_$branch_count]
  [$head findITerm X] connect $trunk
  [$foot findITerm A] connect $trunk
  [$foot findITerm X] connect $net
  foreach pin $pins {
    [[$block findInst $macro] findITerm [lindex $pin 0]] connect $net
  }
  dict set branches $macro [list [$head getName] [pin_edge_registers [$block findInst $macro]] $spot]
}
global_connect

# Tap each branch near its macro, then set its delay
# The tap is a net of the tree above the leaves, with room for one more
# load, that arrives early enough for the offset. Its cost is the time
# that the branch must still add plus a charge for the distance, since a
# long branch wire adds slew. Delay cells between head and foot then take
# up the rest, a cell a round, the largest that the remaining error holds.
detailed_placement
estimate_parasitics -placement
set nets [tap_arrivals $tap_nets]
set macro_corrections [dict create]
dict for {macro branch} $branches {
  lassign $branch head registers spot
  dict set macro_corrections $macro 0.0
  set tap [choose_tap $nets [expr {[median_arrival $registers] - $macro_offset_target}] $spot 0.0]
  if {$tap eq ""} {
    error "cts: no clock net to tap for $macro"
  }
  dict set nets $tap loads [expr {[dict get $nets $tap loads] + 1}]
  connect_tap $head $tap $nets
}
set delay_count 0
set tried [dict create]
set strong [dict create]
for {set round 0} {$round < 12} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set nets [tap_arrivals $tap_nets]
  set inserts {}
  set retaps {}
  set removals {}
  set upsizes {}
  dict for {macro branch} $branches {
    lassign $branch head registers spot
    set pin [lindex [dict get $macro_clock_pins $macro] 0 0]
    set offset [expr {[median_arrival $registers] - [get_property [sta::find_pin $macro/$pin] arrival_max_rise]}]
    set excess [expr {$offset - $macro_offset_target}]
    puts [format "cts: round %d, %s %.3f ns ahead of %d pin-edge registers" $round $macro $offset [llength $registers]]
    if {abs($excess) <= $macro_offset_tolerance} {
      continue
    }
    set foot [string map {head branch} $head]
    if {$excess < 0} {
      # Take out the branch's last delay cell, else move its tap earlier
      set last ""
      foreach iterm [[[[$block findInst $foot] findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match "macro_clock_delay_*" [[$iterm getInst] getName]]} {
          set last [[$iterm getInst] getName]
        }
      }
      if {$last ne ""} {
        lappend removals [list $foot $last]
        continue
      }
      set current [[[[$block findInst $head] findITerm A] getNet] getName]
      dict set tried $macro $current $excess
      set arrival [get_property [sta::find_pin $macro/$pin] arrival_max_rise]
      set correction [expr {[dict get $macro_corrections $macro] + $arrival
        - [branch_arrival [dict get $nets $current] $spot [dict get $macro_corrections $macro]]}]
      dict set macro_corrections $macro $correction
      set tap [choose_tap $nets [expr {[median_arrival $registers] - $macro_offset_target}] $spot $correction]
      if {$tap ne "" && ![dict exists $tried $macro $tap]} {
        lappend retaps [list $head $tap]
        dict set nets $tap loads [expr {[dict get $nets $tap loads] + 1}]
        continue
      }

      # Settle on the best tap tried, and speed its branch up once
      set best $current
      dict for {name error} [dict get $tried $macro] {
        if {abs($error) < abs([dict get $tried $macro $best])} {
          set best $name
        }
      }
      if {$best ne $current} {
        lappend retaps [list $head $best]
      } elseif {![dict exists $strong $macro]} {
        dict set strong $macro 1
        lappend upsizes $head
      } else {
        puts [format "cts: %s stays %.3f ns late at its earliest tap" $macro [expr {-$excess}]]
      }
      continue
    }
    foreach {limit master} $macro_delay_cells {
      if {$excess >= $limit} {
        lappend inserts [list $foot $master]
        break
      }
    }
  }

  # Resize and insert cells first, then edit the netlist directly
  foreach head $upsizes {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {$name eq $head || $name eq [string map {head branch} $head] || [string match ${head}_repeater_* $name]} {
        replace_cell $name $branch_strong_buffer
      }
    }
  }
  if {[llength $upsizes]} {
    estimate_parasitics -placement
  }
  foreach entry $inserts {
    lassign $entry foot master
    set foot_pin [sta::find_pin $foot/A]
    set box [[sta::sta_to_db_pin $foot_pin] getBBox]
    incr delay_count
    insert_buffer -buffer_cell $master -load_pins [list $foot_pin] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name macro_clock_delay_$delay_count -net_name macro_clock_delay_net_$delay_count
  }
  foreach entry $retaps {
    connect_tap {*}$entry $nets
  }
  foreach entry $removals {
    lassign $entry foot last
    set cell [$block findInst $last]
    set upstream [[$cell findITerm A] getNet]
    set downstream [[$cell findITerm X] getNet]
    set foot_iterm [[$block findInst $foot] findITerm A]
    $foot_iterm disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $downstream
    $foot_iterm connect $upstream
  }
  if {[llength $inserts] + [llength $retaps] + [llength $removals] + [llength $upsizes] == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

write_db $build/5_0_tree.odb
puts [format "cts: before repair WNS %.3f ns, hold WNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Repair setup at the slow corner and hold at the fast one
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
puts "cts: repair took [expr {[clock seconds] - $start}] s"
global_connect
detailed_placement
check_placement -verbose

# Report timing of mode func
estimate_parasitics -placement
set report $reports/cts_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
puts [format "cts: WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $wns $tns $hold]

# Report the macros' clock offset
set offsets [open $reports/cts_macro_clock.txt w]
puts $offsets [format "%-45s %-12s %8s %8s %8s %5s" macro pin clock_ns regs_ns offset registers]
dict for {macro branch} $branches {
  lassign $branch buffer registers
  set median [median_arrival $registers]
  foreach pin [dict get $macro_clock_pins $macro] {
    set arrival [get_property [sta::find_pin $macro/[lindex $pin 0]] arrival_max_rise]
    puts $offsets [format "%-45s %-12s %8.3f %8.3f %8.3f %5d" $macro [lindex $pin 0] $arrival $median \
      [expr {$median - $arrival}] [llength $registers]]
  }
}
close $offsets
puts "cts: $branch_count macro clock branches"

# Repair hold of shift and capture
repair_test_hold -placement
detailed_placement
check_placement -verbose

write_db $build/5_cts.odb
