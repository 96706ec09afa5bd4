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

# Build one tree from the clock pad in mode capture
# In capture the test clock reaches every register through the sample and
# SPI clock muxes, so the tree builder balances those branches against the
# core's, and shift and capture hold need no delay cells there. The
# functional sample and SPI clocks then reach the same branches from their
# own pads. Clock wires are estimated on Metal4, where they are routed, and
# the buffers stand 400 um apart, since on Metal4 such a wire adds less delay
# and slew than a buffer.
read_mode_sdc capture
set start [clock seconds]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -balance_levels -apply_ndr none -repair_clock_nets \
  -dont_use_dummy_load
puts "cts: clock tree took [expr {[clock seconds] - $start}] s"
global_connect

# Move each gated branch's first buffers to their clock gate
# The gate cell comes in one weak size and sits by its enable logic, often
# far from its registers. With the branch's root buffers beside it, the gate
# drives a short wire and the strong buffers drive the long one.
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
    if {![$iterm isInputSignal] || ![string match "clkbuf*" [$load getName]]} {
      continue
    }
    $load setLocation $x $y
    incr moved
  }
}
detailed_placement
puts "cts: $moved clock buffers moved to their clock gates"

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
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency -include_internal_latency >> $reports/cts_skew.txt
# Set each macro clock pin ahead of its pin-edge registers
# The macros' address, data and enable inputs need 0.7 to 0.9 ns of early
# clock to meet hold, and the read path gains the same. A pin whose clock
# comes earlier than that gets delay cells in front of it. Where it comes
# later, the pin-edge registers get them instead, one cell for the
# registers of each leaf net, so that the tree itself stays short.
set delay_count 0
set register_delay_count 0
set register_delay_loads 4
set dbu [$block getDefUnits]
for {set round 0} {$round < 12} {incr round} {
  set inserted 0
  set delayed_registers {}
  foreach entry [macro_clock_offsets] {
    lassign $entry name pins macro_arrival median count registers
    set excess [expr {$median - $macro_arrival - $macro_offset_target}]

    # Delay an early pin
    if {$excess > $macro_offset_step} {
      if {$excess > 0.4} {
        set cell $macro_delay_cell
      } else {
        set cell $macro_trim_cell
      }
      foreach pin $pins {
        set box [[$block findITerm $pin] getBBox]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        # Name the cell and net, since the tool's own naming stops here
        incr delay_count
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
          -buffer_name macro_clock_delay_$delay_count -net_name macro_clock_net_$delay_count
      }
      incr inserted
      continue
    }

    # Delay the registers of a late pin, each register once a round
    if {$excess >= -$macro_offset_step} {
      continue
    }
    if {$excess < -0.25} {
      set cell $macro_delay_cell
    } else {
      set cell $macro_trim_cell
    }
    set by_net [dict create]
    foreach register $registers {
      if {$register in $delayed_registers} {
        continue
      }
      lappend delayed_registers $register
      set iterm [[$block findInst $register] findITerm CLK]
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    # The delay cell has the drive of a 1x gate: on route-5 one driving
    # eight or nine registers gave their clock pins 147 to 170 ps of slew at
    # the typical corner, over the 150 ps limit. It gets at most
    # register_delay_loads registers, in groups taken in order across the die.
    dict for {net iterms} $by_net {
      set groups [list $iterms]
      if {$cell eq $macro_delay_cell && [llength $iterms] > $register_delay_loads} {
        set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [[$iterm getBBox] xCenter] $iterm}]]
        set count [expr {([llength $sorted] + $register_delay_loads - 1) / $register_delay_loads}]
        set size [expr {([llength $sorted] + $count - 1) / $count}]
        set groups {}
        for {set group 0} {$group < $count} {incr group} {
          lappend groups [lmap entry [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 1}]
        }
      }
      foreach group $groups {
        set x 0
        set y 0
        set loads {}
        foreach iterm $group {
          set box [$iterm getBBox]
          set x [expr {$x + [$box xCenter]}]
          set y [expr {$y + [$box yCenter]}]
          lappend loads [get_pins [[$iterm getInst] getName]/CLK]
        }
        set location [list [expr {$x / double([llength $group]) / $dbu}] [expr {$y / double([llength $group]) / $dbu}]]
        incr register_delay_count
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name register_clock_delay_$register_delay_count -net_name register_clock_net_$register_delay_count
      }
    }
    incr inserted
  }
  estimate_parasitics -placement
  if {!$inserted} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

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
puts $offsets [format "%-45s %8s %8s %8s %5s" macro clock_ns regs_ns offset registers]
foreach entry [macro_clock_offsets] {
  lassign $entry name pins macro_arrival median count
  puts $offsets [format "%-45s %8.3f %8.3f %8.3f %5d" $name $macro_arrival $median [expr {$median - $macro_arrival}] $count]
}
close $offsets
puts "cts: $delay_count delay cells on macro clock pins and $register_delay_count on pin-edge registers set the macros' clock offset"

# Repair hold of shift and capture
repair_test_hold -placement
detailed_placement
check_placement -verbose

write_db $build/5_cts.odb
