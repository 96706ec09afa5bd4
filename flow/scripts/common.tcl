# Shared procedures

# Read the timing views of the slow corner
proc read_libraries {} {
  read_liberty $::std_lib
  read_liberty $::io_lib
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

# Wire and via parasitics of the flow
# Sign-off extracts once and scales capacitance by 1.12 at the slow corner
# and 0.88 at the fast one, so the platform's wire figures are scaled the
# same way for each corner in use. The platform's RC file also writes via
# resistances of a tenth of the technology LEF's into the database (2 ohm
# for Via1 against 20), which extraction then reads too, so every cut layer
# is set back to the LEF's figure. A session with one corner is taken as
# the slow one. Clock wires are estimated on clock_layer where one is given.
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}
proc set_flow_rc {{clock_layer ""}} {
  source $::platform/setRC.tcl
  set corners [sta::scenes]
  if {[llength $corners] == 1} {
    set scales [list [lindex $corners 0] [dict get $::corner_cap_scale slow]]
  } else {
    set scales [lmap corner $corners {list $corner [dict get $::corner_cap_scale $corner]}]
    set scales [concat {*}$scales]
  }
  set rc [open $::platform/setRC.tcl]
  set lines [split [read $rc] \n]
  close $rc
  foreach {corner scale} $scales {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
        set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $scale}]
      }
    }
    if {$clock_layer ne ""} {
      set_wire_rc -corner $corner -clock -layer $clock_layer
    }
  }
  set tech [ord::get_db_tech]
  set lef [open $::tech_lef]
  set layer ""
  set cut 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
  close $lef
}

# Copy an extracted SPEF with its capacitance scaled for a corner role
proc scale_spef {spef scaled role} {
  set scale [dict get $::corner_cap_scale $role]
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $scaled
}

# Read an extracted SPEF at each corner in use, scaled as sign-off scales it
proc read_corner_spefs {spef} {
  set corners [sta::scenes]
  foreach corner $corners {
    set scaled [file rootname $spef]_$corner.spef
    if {[llength $corners] == 1} {
      scale_spef $spef $scaled slow
      read_spef $scaled
    } else {
      scale_spef $spef $scaled $corner
      read_spef -corner $corner $scaled
    }
  }
}

# Bound the SPI inputs by their functional window in a test mode
# In func and bist a mode 0 host leaves spi_mosi and spi_cs_n only a few ns
# before the sampling edge of spi_sclk, while the test modes time the same
# pins from clk with a minimum delay of 0. Hold repair in a test mode sees
# only its own setup, so without this bound it fills the functional window
# with delay cells. The bound counts from the pin, so the test mode's own
# maximum input delay is set to 0 on these pins for the repair alone.
proc bound_spi_inputs {} {
  set ports [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -clock clk -max 0.0 $ports
  set_max_delay $::spi_input_window -ignore_clock_latency -from $ports
}

# Drop the bound before a mode's own constraints are read again
proc unbound_spi_inputs {} {
  unset_path_exceptions -from [get_ports {spi_mosi spi_cs_n}]
}

# Repair hold in the two test modes
# Every port is timed from the clock's pin edge with a minimum delay of 0,
# so inputs that reach registers deep in the tree need delay cells in shift
# and capture. The modes' constraints are read in turn over the stage's own,
# so the stage reports before this and writes its database after it.
proc repair_test_hold {parasitics} {
  foreach mode {capture shift} {
    read_mode_sdc $mode
    bound_spi_inputs
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
    set before [expr {[sta::worst_slack_cmd min] * 1e9}]
    repair_timing -hold -hold_margin $::hold_margin
    set after [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "test hold: mode %s, hold WNS %.3f ns before and %.3f ns after" $mode $before $after]
    if {$mode eq "capture"} {
      unset_path_exceptions -setup -to $::test_outputs
    }
  }
  unbound_spi_inputs
}

# Read the kit's views at the slow corner
proc read_kit_views {} {
  read_lef $::tech_lef
  read_lef $::std_lef
  read_lef $::io_lef
  read_lef $::bond_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_libraries
}

# Round a length in um down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Core-side net of a pad's port, made if the pad's core pin is open
proc core_net_of_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    foreach pin {p2c c2p} {
      set core_pin [$pad findITerm $pin]
      if {$core_pin ne "NULL"} {
        set net [$core_pin getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "core_$port"]
          $core_pin connect $net
        }
        return $net
      }
    }
  }
  error "no pad on port $port"
}

# First stage of a synchronizer (sync_bit or reset_sync), by its register name
proc is_sync_first_stage {name} {
  return [regexp {(^|\.)meta(\$|$|_reg)} $name]
}

# Read the constraints of one mode
proc read_mode_sdc {mode} {
  if {[info exists ::env(SDC_FILE)]} {
    set sdc $::env(SDC_FILE)
  } else {
    set sdc $::root/flow/sdc/minke_$mode.sdc
  }
  if {![file exists $sdc]} {
    error "no constraints $sdc"
  }
  set ::minke_mode $mode
  set ::minke_flow 1
  uplevel #0 [list source $sdc]
}

# Find a macro by its name in the specification
# The name is the SRAM wrapper's instance, or an alias from the settings.
proc find_macro {name} {
  set patterns [list "(^|\\.)${name}\\.u_macro\$"]
  if {[dict exists $::macro_aliases $name]} {
    lappend patterns "(^|\\.)[dict get $::macro_aliases $name]\\.u_macro\$"
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "macro $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Read the timing views of the slow and fast corners
# Setup is repaired at the slow corner and hold at the fast one.
proc read_corners {} {
  define_corners slow fast
  set views {slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
             fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  foreach {name std io sram} $views {
    read_liberty -corner $name $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_${std}.lib
    read_liberty -corner $name $::kit/sg13g2_io/lib/sg13g2_io_${io}.lib
    foreach macro $::macros {
      read_liberty -corner $name $::kit/sg13g2_sram/lib/${macro}_${sram}.lib
    }
  }
}

# Nets of a clock's buffer tree, from its root net down to the leaves
# The walk passes buffers only, so clock gates and muxes end it.
proc clock_tree_nets {root} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  return $found
}

# Arrival, driver place, load count and kind of each clock net
# Returns a dict of net name to {arrival ns x um y um loads n leaf 0/1}. A
# leaf net drives registers only.
proc tap_arrivals {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set result [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    set driver ""
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {![[[$iterm getInst] getMaster] isSequential]} {
          set leaf 0
        }
      }
    }
    if {$driver eq ""} {
      continue
    }
    set arrival [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set box [$driver getBBox]
    dict set result $name [dict create arrival $arrival x [expr {[$box xCenter] / double($dbu)}] \
      y [expr {[$box yCenter] / double($dbu)}] loads $loads leaf $leaf]
  }
  return $result
}

# Step through a one-input, one-output cell
# Returns the cell's other signal pin, or "" for any other cell.
proc through_buffer {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isSequential]} {
    return ""
  }
  set inputs {}
  set outputs {}
  foreach other [$inst getITerms] {
    if {[[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$other isInputSignal]} {
      lappend inputs $other
    } elseif {[$other isOutputSignal]} {
      lappend outputs $other
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return ""
  }
  if {[$iterm isInputSignal]} {
    return [lindex $outputs 0]
  }
  return [lindex $inputs 0]
}

# Registers that launch into a macro or capture from it
# Buffers and delay cells between them and the macro are passed.
proc is_clocked_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$master getName] ni $::clock_gate_cells
    && [$inst findITerm CLK] ne "NULL"}]
}
proc registers_after_net {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clocked_register $inst]} {
      lappend found [$inst getName]
    } elseif {$depth < 10} {
      set out [through_buffer $iterm]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend found {*}[registers_after_net [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
proc register_before_net {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clocked_register $inst]} {
      return [list [$inst getName]]
    }
    if {$depth < 10} {
      set in [through_buffer $iterm]
      if {$in ne "" && [$in getNet] ne "NULL"} {
        return [register_before_net [$in getNet] [expr {$depth + 1}]]
      }
    }
  }
  return {}
}
proc pin_edge_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL" || [regexp {_CLK$} [$mterm getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend found {*}[registers_after_net $net 0]
    } else {
      lappend found {*}[register_before_net $net 0]
    }
  }
  return [lsort -unique $found]
}

# Median clock arrival of registers, in ns
proc median_arrival {registers} {
  set arrivals {}
  foreach register $registers {
    lappend arrivals [get_property [sta::find_pin $register/CLK] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Split clock buffers and gates that drive more than eight loads
# The tree builder gives some roots 16 loads, over the kit's fanout limit.
# Each group of loads, taken in order across the die, gets a buffer of the
# driver's own size, so that every branch keeps the same delay. A clock gate
# comes in one weak size, so its groups get 8x buffers. Returns the nets
# whose pins changed.
proc split_clock_fanout {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set touched {}
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::clock_gate_cells} {
      set output GCLK
      set split_cell sg13g2_buf_8
    } elseif {[string match clkbuf_* [$inst getName]] || [regexp {^(macro|gate)_clock_} [$inst getName]]} {
      set output X
      set split_cell $master
    } else {
      continue
    }
    set driver_pin [get_pins [$inst getName]/$output]
    set net [get_nets -of_objects $driver_pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 8} {
      continue
    }
    set sorted {}
    foreach load $loads {
      set box [[sta::sta_to_db_pin $load] getBBox]
      lappend sorted [list [$box xCenter] [$box yCenter] $load]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set groups [expr {([llength $sorted] + 7) / 8}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
      }
      set place [list [expr {$x / [llength $members] / double($dbu)}] [expr {$y / [llength $members] / double($dbu)}]]
      incr count
      insert_buffer -buffer_cell $split_cell -load_pins [lmap member $members {lindex $member 2}] -location $place \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      lappend touched ${prefix}_net_$count
    }
    lappend touched [[[$inst findITerm $output] getNet] getName]
    puts "[$inst getName] drove [llength $sorted] loads, now $groups buffers"
  }
  return $touched
}
