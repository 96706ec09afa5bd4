# Clock tree report

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] common.tcl]

set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set report $::env(CLOCK_REPORT)

# Read one corner, the slow one, with the flow's wire parasitics
read_db $database
read_libraries
read_mode_sdc $mode
set_flow_rc $clock_min_layer
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Count the cells from a clock pin back to its port
# Buffers, inverters, clock gates and muxes on the clock path each count as
# one level. The count of each net is kept, since most sinks share them.
set net_levels [dict create]
proc levels_to_port {net} {
  global net_levels
  if {[dict exists $net_levels $net]} {
    return [dict get $net_levels $net]
  }
  set levels 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input ""
    foreach candidate [$inst getITerms] {
      set pin_name [[$candidate getMTerm] getName]
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && $pin_name in {A A0 A1 CLK GATE}} {
        set source_net [$candidate getNet]
        if {[$source_net getSigType] eq "CLOCK" || [llength [$source_net getBTerms]] || $pin_name in {A CLK}} {
          set input $source_net
          break
        }
      }
    }
    if {$input ne ""} {
      set levels [expr {[levels_to_port $input] + 1}]
    }
  }
  dict set net_levels $net $levels
  return $levels
}

# Latency of a clock pin from its clock's source edge
# A pin under an odd number of inverters takes its rising edge from the
# source's falling edge, so that edge's time is taken off.
proc pin_latency {pin clock} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6} {
    return ""
  }
  set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
  if {$fall < $rise} {
    return [expr {$rise - [lindex $waveform 1]}]
  }
  return [expr {$rise - [lindex $waveform 0]}]
}

# Master and fanout of the cell that drives a pin's net
proc slew_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "none"
  }
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return "[[$other getInst] getName] ([[[$other getInst] getMaster] getName], fanout [expr {[llength [$net getITerms]] - 1}])"
    }
  }
  return "a port"
}

# Latency of each sink, by clock
set unit_latency [dict create]
set out [open $report w]
puts $out "mode $mode, corner slow, database [file tail $database]"
puts $out [format "%-10s %7s %9s %9s %9s %9s %7s %9s" clock sinks min_ns median_ns max_ns spread_ns levels slew_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set max_levels 0
  set max_slew 0.0
  set max_arrival -1e9
  set slew_pin ""
  set late_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $name} {
      continue
    }
    set arrival [pin_latency $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    lappend latencies $arrival
    set unit [join [lrange [split [get_full_name [get_cells -of_objects $pin]] .] 0 1] .]
    dict lappend unit_latency "$name $unit" $arrival
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $max_slew} {
      set max_slew $slew
      set slew_pin $pin
    }
    if {$arrival > $max_arrival} {
      set max_arrival $arrival
      set late_pin [get_full_name $pin]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set levels [levels_to_port [$iterm getNet]]
      if {$levels > $max_levels} {
        set max_levels $levels
      }
    }
  }
  if {![llength $latencies]} {
    puts $out [format "%-10s %7d" $name 0]
    continue
  }
  set latencies [lsort -real $latencies]
  set count [llength $latencies]
  set low [lindex $latencies 0]
  set high [lindex $latencies end]
  set median [lindex $latencies [expr {$count / 2}]]
  puts $out [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %7d %9.0f" $name $count $low $median $high \
    [expr {$high - $low}] $max_levels [expr {$max_slew * 1e3}]]
  puts $out "  latest $late_pin, worst slew [get_full_name $slew_pin], driven by [slew_driver $slew_pin]"
}

# Latency by clock and unit
puts $out [format "%-10s %-24s %7s %9s %9s %9s" clock unit sinks min_ns median_ns max_ns]
dict for {key values} $unit_latency {
  lassign $key clock_name unit
  set values [lsort -real $values]
  puts $out [format "%-10s %-24s %7d %9.3f %9.3f %9.3f" $clock_name $unit [llength $values] \
    [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# Count the clock network's cells by kind, cell and fanout
# The network is every cell whose output drives only clock pins or other
# cells of the network: tree buffers, branch heads and repeaters, delay cells
# and clock gates.
set kinds [dict create]
set fanouts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "clkbuf*" $name] || [string match "clkload*" $name]} {
    set kind tree
  } elseif {[regexp {^(macro|gate)_clock_(head|branch)} $name] || [regexp {_repeater_[0-9]+$} $name]} {
    set kind branch
  } elseif {[string match "macro_clock_delay*" $name] || [string match "register_clock_delay*" $name]} {
    set kind delay
  } elseif {$master in $clock_gate_cells} {
    set kind gate
  } else {
    continue
  }
  set fanout 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr fanout
        }
      }
    }
  }
  dict incr kinds [list $kind $master] 1
  dict lappend fanouts [list $kind $master] $fanout
}
puts $out [format "%-8s %-24s %7s %11s %11s" kind cell count fanout_max fanout_mean]
foreach key [lsort [dict keys $kinds]] {
  set values [dict get $fanouts $key]
  set sum 0
  foreach value $values {
    incr sum $value
  }
  puts $out [format "%-8s %-24s %7d %11d %11.1f" {*}$key [dict get $kinds $key] \
    [tcl::mathfunc::max {*}$values] [expr {double($sum) / [llength $values]}]]
}
close $out
puts "clock_report: [exec cat $report]"
