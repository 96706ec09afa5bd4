# Electrical, port-skew and hold ECO on the routed chip

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# Part electrical works at the slow and fast corners, part hold at the fast
# corner alone: with both corners in one session, the fast corner took the
# slow latency up to the test clock muxes, and a shift hold path read 0.057 ns
# better than with the fast corner alone.
set eco_part $::env(ECO_PART)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build/$eco_in.odb
if {$eco_part eq "electrical"} {
  read_corners
} elseif {$eco_part eq "hold"} {
  define_corners fast
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach macro $macros {
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  }
} else {
  error "eco_fix: unknown part $eco_part"
}
set_flow_rc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${clock_min_layer}-${clock_max_layer}

# Read a mode with the routed parasitics
# The SPEF is read after the constraints, since a load set later is timed
# wrongly until the parasitics are read again.
proc read_mode {mode {spef ""}} {
  if {$spef eq ""} {
    set spef $::build/$::eco_in.spef
  }
  unbound_spi_inputs
  read_mode_sdc $mode
  set_propagated_clock [all_clocks]

  # Drop the exceptions of the functional modes
  # A mode's constraints are read over those of the mode before, and the
  # functional modes' hold exceptions from spi_cs_n and from adc_i to the
  # scan data pins would hide the test modes' port paths. On the first
  # layout of this RTL they hid eight shift and capture hold misses of up
  # to 2.06 ns.
  if {$mode in {shift capture}} {
    unset_path_exceptions -from [get_ports spi_cs_n] -to [get_clocks clk]
    unset_path_exceptions -from [get_ports {adc_i[*]}] -to [get_pins -hierarchical */SCD]
    unset_path_exceptions -from [get_clocks clk] -to [get_clocks ts_clk]
    bound_spi_inputs
  }
  if {$::eco_part eq "hold"} {
    set scaled [file rootname $spef]_fast.spef
    scale_spef $spef $scaled fast
    read_spef $scaled
  } else {
    read_corner_spefs $spef
  }
}

# Total capacitance of a net at the slow corner, in pF
proc net_capacitance {net} {
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> low high]} {
    error "eco_fix: no total capacitance for [get_full_name $net]"
  }
  if {$high eq ""} {
    return $low
  }
  return [expr {max($low, $high)}]
}

# Place a cell on a pin's net beside the pin
proc insert_at_pin {cell pins where name} {
  set box [[sta::sta_to_db_pin $where] getBBox]
  set location [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
  incr ::count
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name eco_${::eco_part}_${name}_$::count -net_name eco_${::eco_part}_net_$::count
  lappend ::touched eco_${::eco_part}_net_$::count
}

# Driver of a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Signal input loads of a net
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Rising arrival of a pin at the slow corner, in ns
proc pin_arrival {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Move a late clock pin up its tree
# The register's clock pin, or the inverter of its own in front of it, moves
# from its net to the net that feeds that net's buffer, a level at a time.
# Each level gains the buffer's delay, read before the move. The walk stops
# at the first net with room for one more load (at most eight) that gains
# the time asked, and ends at a driver other than a buffer: a clock mux or
# gate, or the pad. Returns the nets whose pins changed, empty if none
# gained anything.
proc retap_late_pin {iterm needed} {
  set moving $iterm
  set driver [net_driver [$moving getNet]]
  if {$driver ne "" && [string match "sg13g2_inv_*" [[[$driver getInst] getMaster] getName]]
      && [net_loads [$moving getNet]] == 1} {
    set moving [[$driver getInst] findITerm A]
  }
  set start [$moving getNet]
  set net $start
  set gain 0.0
  set chosen ""
  set chosen_gain 0.0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set up [$input getNet]
    if {$up eq "NULL"} {
      break
    }
    set gain [expr {$gain + [pin_arrival $driver] - [pin_arrival $input]}]
    set net $up
    if {[net_loads $up] < 8} {
      set chosen $up
      set chosen_gain $gain
      if {$gain >= $needed} {
        break
      }
    }
  }
  if {$chosen eq ""} {
    puts "eco_fix: no net up the tree for [[$iterm getInst] getName]"
    return {}
  }
  $moving disconnect
  $moving connect $chosen
  puts [format "eco_fix: %s moved from %s to %s, %.3f ns earlier of %.3f asked" \
    [[$moving getInst] getName] [$start getName] [$chosen getName] $chosen_gain $needed]
  return [list [$start getName] [$chosen getName]]
}

# Put delay cells in front of hold endpoints in each mode
# A round times the new cells with no wire, so each cell is chosen for the
# slack left and the next round looks again. An endpoint with less than 2 ns
# of setup slack is left and reported.
proc mend_hold {margins cells scene} {
  foreach {mode margin} $margins {
    read_mode $mode
    for {set round 0} {$round < 10} {incr round} {
      set endpoints {}
      foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 \
          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] eq "input"} {
          lappend endpoints [list $pin [get_property $path slack]]
        }
      }
      puts "eco_fix: mode $mode, $scene corner, round $round, [llength $endpoints] hold endpoints below $margin ns"
      if {![llength $endpoints]} {
        break
      }
      foreach entry $endpoints {
        lassign $entry pin slack
        foreach {bound cell} $cells {
          if {$slack < $bound} {
            break
          }
        }
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < 2.0} {
          puts [format "eco_fix: %s left, hold %.3f ns, setup %.3f ns" [get_full_name $pin] $slack $setup]
          continue
        }
        lappend ::touched [[[sta::sta_to_db_pin $pin] getNet] getName]
        insert_at_pin $cell $pin $pin hold
        puts [format "eco_fix: %s before %s, hold %.3f ns" $cell [get_full_name $pin] $slack]
      }
    }
  }
}

# Start in the first mode that the part repairs
set first_mode [expr {$eco_part eq "hold" ? "shift" : "func"}]
read_mode $first_mode
puts [format "eco_fix: %s, before, %s setup WNS %.3f ns, hold WNS %.3f ns" $eco_part $first_mode \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Record where every cell stands
foreach inst [$block getInsts] {
  set location([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
set count 0
set touched {}

if {$eco_part eq "electrical"} {
  # Buffer macro outputs at the pin
  # An SRAM output allows 64 fF. A pin-edge register that the placer pulled
  # away leaves the pin a long wire, so every output over 50 fF gets a buffer
  # beside the pin that drives the old wire.
  set macro_output_limit 0.050
  set macro_output_cell sg13g2_buf_4
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set net [get_nets -of_objects $pin]
      set capacitance [net_capacitance $net]
      if {$capacitance <= $macro_output_limit} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
      lappend touched [[$iterm getNet] getName]
      insert_at_pin $macro_output_cell $loads $pin macro_output
      incr buffered
      puts [format "eco_fix: %s drove %.1f fF, now a buffer" [get_full_name $pin] [expr {$capacitance * 1000}]]
    }
  }
  puts "eco_fix: $buffered macro outputs buffered"

  # Repair slew, capacitance and fanout with the routed parasitics
  # The test mode, scan enable and BIST select are freed, since the resizer
  # leaves a constant net alone. Nets that this changes are timed by wire load
  # until the end of the stage, so the 1x and 2x buffers are kept out: on
  # route-5 a 1x wire buffer ahead of an SRAM address pin gave it 1.14 ns of
  # slew once extracted. The delay cells are kept out too: on flow run r12
  # the resizer took sg13g2_dlygate4sd3_1 as the fanout buffer of the test
  # mode net, whose slew then rose to 3.38 ns against 2.51 ns.
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins $bist_sel_pin]
  set repair_delay_cells [get_lib_cells {sg13g2_dlygate4sd*}]
  if {[llength $repair_delay_cells] == 0} {
    error "eco_fix: no delay cells found to keep out of repair_design"
  }
  set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  set_dont_use $repair_delay_cells
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use $repair_delay_cells
  set_dont_use $dont_use

  # Buffer the drivers of nets still over the slew or capacitance limit
  # The resizer leaves a few long nets of 1x gates over the limits, such as a
  # placement buffer 830 um from its only load. Each gets a strong buffer
  # beside its driver that takes over the wire.
  set slew_cell sg13g2_buf_8
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set slow_nets {}
  foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [string match u_pad_* $name]} {
      continue
    }
    lappend slow_nets [get_full_name $net]
  }
  foreach name [lsort -unique $slow_nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [string match u_pad_* [get_full_name $driver]]} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lappend touched [[sta::sta_to_db_net $net] getName]
    insert_at_pin $slew_cell $loads $driver slew
    puts "eco_fix: $name over the slew or capacitance limit, now a buffer beside [get_full_name $driver]"
  }

  # Bring port registers of mode capture towards the mean
  # Sign-off holds each register on a port path within 0.5 ns of the mean
  # clock arrival of all the clock's registers. The early ones, SPI registers
  # behind the test clock mux, get a delay cell for every four registers of a
  # leaf net. A register on the inverted clock counts from the falling edge,
  # which the clock pad passes up to 0.75 ns later than the rising one at the
  # slow corner: on flow run r11 spi_miso's register came 0.58 ns after the
  # mean by sign-off. A late register is moved up its tree (retap_late_pin).
  read_mode capture
  set port_limit 0.5
  set port_aim 0.42
  set port_late 0.30
  set port_late_aim 0.20
  set port_cell sg13g2_dlygate4sd1_1
  set port_loads 4
  set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
  set sum 0.0
  set total 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < $half_period} {
      set sum [expr {$sum + $arrival}]
      incr total
    }
  }
  set mean [expr {$sum / $total}]
  set registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin direction] eq "input"} {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set by_net [dict create]
  set late_pins {}
  set port_registers 0
  foreach register [lsort -unique $registers] {
    set clock_pin [get_pins -quiet $register/CLK]
    if {![llength $clock_pin]} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {$arrival >= $half_period} {
      set arrival [expr {$arrival - $half_period}]
    }
    incr port_registers
    if {$arrival > $mean + $port_late} {
      puts [format "eco_fix: port register %s late, %.3f ns against a mean of %.3f" $register $arrival $mean]
      lappend late_pins [list [sta::sta_to_db_pin $clock_pin] $arrival]
      continue
    }
    if {$arrival >= $mean - $port_aim} {
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    dict lappend by_net [[$iterm getNet] getName] $iterm
    puts [format "eco_fix: port register %s early, %.3f ns against a mean of %.3f" $register $arrival $mean]
  }
  dict for {net iterms} $by_net {
    set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [[$iterm getBBox] xCenter] $iterm}]]
    for {set first 0} {$first < [llength $sorted]} {incr first $port_loads} {
      set group [lmap entry [lrange $sorted $first [expr {$first + $port_loads - 1}]] {lindex $entry 1}]
      set loads [lmap iterm $group {get_pins [[$iterm getInst] getName]/CLK}]
      insert_at_pin $port_cell $loads [lindex $loads 0] port_clock
    }
    lappend touched $net
  }
  set moved 0
  foreach entry $late_pins {
    lassign $entry iterm arrival
    set nets [retap_late_pin $iterm [expr {$arrival - $mean - $port_late_aim}]]
    if {[llength $nets]} {
      lappend touched {*}$nets
      incr moved
    }
  }
  puts [format "eco_fix: %d port registers of mode capture against a mean clock arrival of %.3f ns, %d leaf nets delayed, %d late registers moved up" \
    $port_registers $mean [dict size $by_net] $moved]

  # Buffer the clock pins of slow leaves
  # Sign-off allows 150 ps of clock-pin slew at the typical corner. A leaf
  # that a 1x delay cell drives, or a register hung on a long upper-level
  # net, is over it, so the registers of each such net over 180 ps at the
  # slow corner get a buffer at their centre.
  read_mode func
  set clock_slew_limit 0.18
  set clock_cell sg13g2_buf_8
  set by_net [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $clock_slew_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend by_net [[$iterm getNet] getName] $pin
    }
  }
  dict for {net pins} $by_net {
    set x 0
    set y 0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    set spot [list [expr {$x / double([llength $pins]) / $dbu}] [expr {$y / double([llength $pins]) / $dbu}]]
    incr count
    insert_buffer -buffer_cell $clock_cell -load_pins $pins -location $spot \
      -buffer_name eco_electrical_clock_$count -net_name eco_electrical_net_$count
    lappend touched eco_electrical_net_$count $net
    puts "eco_fix: [llength $pins] clock pins of $net over [expr {$clock_slew_limit * 1000}] ps, now a buffer"
  }
  puts "eco_fix: [dict size $by_net] clock leaves buffered"

  # Delay the gated pin-edge registers of a late macro
  # A branch that the tree stage left late at its earliest tap (fft_ram1 by
  # 0.15 ns on flow run r11's placement) gains the offset on the register
  # side instead. The candidates are the clock gates above the macro's
  # pin-edge registers that serve mostly this macro. For each size of
  # macro_delay_cells, taken as its step's delay (a test on r11's func ECO
  # output measured 0.115 ns for the 2x buffer and 0.24 ns for the first
  # delay cell, against steps of 0.11 and 0.22), the registers behind the
  # candidates are moved by that delay and the median taken again. If no
  # size brings the offset within trim_margin of the aim, every free
  # pin-edge register is moved as well, by a delay cell in front of each
  # four clock pins of a leaf (fft_ram1 on flow run r12: 32 of 65 pin-edge
  # registers gated, 0.620 ns). The size whose offset comes nearest the aim
  # is used, if it gains at least trim_margin; returns the offset still
  # missing, or "" if nothing was done.
  proc clock_gate_of {register} {
    set net [[[$::block findInst $register] findITerm CLK] getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] in $::clock_gate_cells} {
        return $inst
      }
      set input [through_buffer $driver]
      if {$input eq ""} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }
  proc predict_offset {arrivals pin_arrival} {
    set shifted [lsort -real $arrivals]
    return [expr {[lindex $shifted [expr {[llength $shifted] / 2}]] - $pin_arrival}]
  }
  proc delay_gated_registers {macro offset} {
    set registers [pin_edge_registers $macro]
    set gates [dict create]
    set fixed [dict create]
    foreach register $registers {
      set gate [clock_gate_of $register]
      if {[info exists ::delayed_leaf($register)]} {
        dict set fixed $register $::delayed_leaf($register)
      } elseif {$gate ne "" && [info exists ::delayed_gates([$gate getName])]} {
        dict set fixed $register [lindex $::delayed_gates([$gate getName]) 1]
      } elseif {$gate ne ""} {
        dict lappend gates [$gate getName] $register
      }
    }
    set chosen {}
    set gated {}
    dict for {gate members} $gates {
      set behind [registers_after_net [[[$::block findInst $gate] findITerm GCLK] getNet] 0]
      if {2 * [llength $members] >= [llength $behind]} {
        lappend chosen $gate
        lappend gated {*}$members
      }
    }
    set pin_arrival [expr {[median_arrival $registers] - $offset}]
    set base [dict create]
    foreach register $registers {
      set arrival [get_property [sta::find_pin $register/CLK] arrival_max_rise]
      if {[dict exists $fixed $register]} {
        set arrival [expr {$arrival + [dict get $fixed $register]}]
      }
      dict set base $register $arrival
    }

    # First the gates alone, then every free pin-edge register as well, by
    # a delay cell in front of each four clock pins of a leaf
    set best_cell ""
    set best_offset [predict_offset [dict values $base] $pin_arrival]
    set best_leaves 0
    foreach leaves {0 1} {
      foreach {delay cell} $::macro_delay_cells {
        set arrivals {}
        dict for {register arrival} $base {
          if {$register in $gated || ($leaves && ![dict exists $fixed $register])} {
            set arrival [expr {$arrival + $delay}]
          }
          lappend arrivals $arrival
        }
        set predicted [predict_offset $arrivals $pin_arrival]
        if {abs($predicted - $::macro_offset_target) < abs($best_offset - $::macro_offset_target)} {
          set best_cell $cell
          set best_offset $predicted
          set best_leaves $leaves
        }
      }
      if {$best_cell ne "" && abs($best_offset - $::macro_offset_target) <= $::trim_margin} {
        break
      }
    }
    if {$best_cell eq "" || $best_offset - $offset < $::trim_margin} {
      puts [format "eco_fix: %s at %.3f ns, %d of %d pin-edge registers behind its own clock gates, none delayed" \
        [$macro getName] $offset [llength $gated] [llength $registers]]
      return ""
    }
    set best_delay 0.0
    foreach {delay cell} $::macro_delay_cells {
      if {$cell eq $best_cell} {
        set best_delay $delay
      }
    }
    foreach gate $chosen {
      set ::delayed_gates($gate) [list $best_cell $best_delay]
      set clock_pin [sta::find_pin $gate/CLK]
      lappend ::touched [[[[$::block findInst $gate] findITerm CLK] getNet] getName]
      insert_at_pin $best_cell [list $clock_pin] $clock_pin gate_delay
      puts "eco_fix: $best_cell in front of $gate for [$macro getName]"
    }
    set leaf_count 0
    if {$best_leaves} {
      set by_net [dict create]
      foreach register $registers {
        if {$register in $gated || [dict exists $fixed $register]} {
          continue
        }
        set ::delayed_leaf($register) $best_delay
        set iterm [[$::block findInst $register] findITerm CLK]
        dict lappend by_net [[$iterm getNet] getName] $register
      }
      dict for {net members} $by_net {
        for {set first 0} {$first < [llength $members]} {incr first 4} {
          set pins [lmap register [lrange $members $first [expr {$first + 3}]] {sta::find_pin $register/CLK}]
          insert_at_pin $best_cell $pins [lindex $pins 0] leaf_delay
          incr leaf_count
        }
        lappend ::touched $net
      }
    }
    puts [format "eco_fix: %s at %.3f ns, %d gates and %d leaf groups delayed by %s, %.3f ns expected" \
      [$macro getName] $offset [llength $chosen] $leaf_count $best_cell $best_offset]
    return [expr {$::macro_offset_target - $best_offset}]
  }

  # Trim each macro's clock branch to its offset on the routed parasitics
  # The tree stage set each macro clock pin 0.75 to 0.85 ns ahead of its
  # pin-edge registers with placement parasitics, and routing moves that by
  # up to 0.15 ns. A branch now more than trim_margin off the aim gets a
  # delay cell in front of its foot if its pin is early. If it is late, its
  # gated pin-edge registers are delayed (delay_gated_registers), and its
  # branch gets 16x buffers as well if that leaves it late.
  set trim_margin 0.08
  foreach foot [$block getInsts] {
    if {![string match macro_clock_branch_* [$foot getName]]} {
      continue
    }
    set macro ""
    foreach iterm [[[$foot findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set macro [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
      }
    }
    if {$macro eq ""} {
      error "eco_fix: [$foot getName] drives no macro"
    }
    set offset [expr {[median_arrival [pin_edge_registers $macro]]
      - [get_property [sta::find_pin [$macro getName]/$pin] arrival_max_rise]}]
    set excess [expr {$offset - $macro_offset_target}]
    puts [format "eco_fix: %s %.3f ns ahead of its pin-edge registers" [$macro getName] $offset]
    if {$excess > $trim_margin} {
      set cell ""
      foreach {limit master} $macro_delay_cells {
        if {$excess >= $limit} {
          set cell $master
          break
        }
      }
      if {$cell eq ""} {
        set cell [lindex $macro_delay_cells end]
      }
      set foot_pin [sta::find_pin [$foot getName]/A]
      lappend touched [[[$foot findITerm A] getNet] getName]
      insert_at_pin $cell [list $foot_pin] $foot_pin macro_trim
      puts "eco_fix: $cell in front of [$foot getName]"
    } elseif {$excess < -$trim_margin} {
      set missing [delay_gated_registers $macro $offset]
      if {$missing ne "" && $missing <= $trim_margin} {
        continue
      }
      set head [string map {branch head} [$foot getName]]
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {($name eq $head || $name eq [$foot getName] || [string match ${head}_repeater_* $name])
            && [[$inst getMaster] getName] ne $branch_strong_buffer} {
          replace_cell $name $branch_strong_buffer
          puts "eco_fix: $name made $branch_strong_buffer"
        }
      }
    }
  }

  # Put delay cells in front of hold endpoints at the slow corner
  # Pad inputs to the scan heads of the test modes miss hold at the slow
  # corner as well, where the tree is slowest against the pad. On this
  # session's slow corner the timing is that of sign-off.
  mend_hold {shift 0.05 capture 0.05 func 0.05} {-0.5 sg13g2_dlygate4sd3_1 -0.12 sg13g2_dlygate4sd1_1 1 sg13g2_buf_1} slow
}

if {$eco_part eq "hold"} {
  # Put delay cells in front of hold endpoints at the fast corner
  # The test modes keep a wider margin for their port paths, which sign-off
  # read up to 0.044 ns worse than the flow on route-5.
  mend_hold {shift 0.08 capture 0.08 func 0.05} {-0.2 sg13g2_dlygate4sd3_1 -0.05 sg13g2_dlygate4sd1_1 1 sg13g2_buf_1} fast
}
puts "eco_fix: $count cells added"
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
puts "eco_fix: [llength $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/eco_${eco_part}_congestion.rpt
detailed_route -output_drc $reports/eco_${eco_part}_drc.rpt -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $reports/eco_${eco_part}_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $reports/eco_${eco_part}_antennas.txt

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
  error "eco_fix: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the chip ahead of extraction, which drops the router's patches
write_db $build/$eco_out.odb
write_def $build/$eco_out.def
write_verilog $build/$eco_out.v

# Time the result in every mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_out.spef
set report $reports/eco_${eco_part}_timing.txt
file delete $report
foreach mode {func bist shift capture} {
  read_mode $mode $build/$eco_out.spef
  sta::redirect_file_append_begin $report
  puts "mode $mode"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
  sta::redirect_file_end
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violators [sta::redirect_string_end]
  set core_violators [llength [lsearch -all -regexp [split $violators \n] {^(?!u_pad_).*VIOLATED}]]
  set fp [open $report a]
  puts $fp $violators
  close $fp
  puts [format "eco_fix: %s, mode %s, after setup WNS %.3f ns, hold WNS %.3f ns, %d electrical violations off the pads" \
    $eco_part $mode [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $core_violators]
}
