# Power by instance and class

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

foreach name {POWER_DB POWER_OUT} {
  if {![info exists ::env($name)]} {
    error "power_report: $name is not set"
  }
}
set database $::env(POWER_DB)
set out $::env(POWER_OUT)
file mkdir $out

# Read the design at the typical corner, the corner of the power figure
read_db $database
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics from an extracted SPEF, else from placement
# The SPEF is read unscaled, since the typical corner has the extracted
# capacitance.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_min_layer
  estimate_parasitics -placement
  set parasitics "placement"
}

# Walk each clock from its port through pads, buffers, gates and muxes
# A cell on the walk is part of the clock network; its level counts the
# cells between the port's pad and it. Registers and macros end the walk.
set clock_class [dict create]
set clock_level [dict create]
set sink_pins {}
set visited [dict create]
proc walk_clock {net level} {
  global clock_class clock_level sink_pins visited clock_gate_cells
  if {[dict exists $visited [$net getName]]} {
    return
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
      lappend sink_pins [list $name [[$iterm getMTerm] getName] macro]
      continue
    }
    if {$master_name in $clock_gate_cells} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set class clock_gate
    } elseif {[$master isSequential]} {
      lappend sink_pins [list $name [[$iterm getMTerm] getName] register]
      continue
    } elseif {[$master isPad]} {
      set class clock_pad
    } elseif {[string match "sg13g2_buf_*" $master_name] || [string match "sg13g2_inv_*" $master_name]} {
      set class clock_buffer
    } elseif {[string match "sg13g2_dlygate*" $master_name]} {
      set class clock_delay
    } else {
      set class clock_logic
    }
    if {![dict exists $clock_class $name]} {
      dict set clock_class $name $class
      dict set clock_level $name $level
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        walk_clock [$other getNet] [expr {$level + 1}]
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      walk_clock [$bterm getNet] 0
    }
  }
}
set registers [dict create]
foreach entry $sink_pins {
  lassign $entry name pin kind
  if {$kind eq "register"} {
    dict set registers $name 1
  }
}
puts "power_report: [dict size $clock_class] clock network cells, [dict size $registers] clocked registers, [llength $sink_pins] sink pins"

# Class and unit of every instance
proc instance_class {inst} {
  global clock_class registers
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $clock_class $name]} {
    return [dict get $clock_class $name]
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isPad] || [string match "sg13g2_IOPad*" [$master getName]]} {
    return pad
  }
  if {[dict exists $registers $name] || [$master isSequential]} {
    return register
  }
  if {[string match "sg13g2_dlygate*" [$master getName]]} {
    return delay
  }
  if {[string match "sg13g2_buf_*" [$master getName]]} {
    return buffer
  }
  return logic
}
proc instance_unit {name} {
  if {[regexp {^u_core\.(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return -
}

# Annotate the workload's activity from a sign-off run's activity file
# The file gives transitions a second and the high share for each pin, as
# inst.PIN, and for each port. Only ports, pads and pins of cells that keep
# their RTL names are taken, since synthesis and the flow give their own
# cells running numbers that a rebuilt netlist hands to other cells. OpenSTA
# carries activity on from there through the logic and the clock tree.
set scene [sta::cmd_scene]
set activity "defaults"
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
  if {![file exists $::env(POWER_ACTIVITY)]} {
    error "power_report: no activity file $::env(POWER_ACTIVITY)"
  }
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
  set annotated 0
  set missing 0
  foreach name [array names ::so::activity] {
    lassign $::so::activity($name) rate duty
    set key [string map {[ \\[ ] \\]} $name]
    if {![regexp {^(.*)\.([A-Za-z_0-9]+)$} $key -> inst pin_name] || [string match {*\[*} $pin_name]} {
      set port [get_ports -quiet $key]
      if {![llength $port]} {
        incr missing
        continue
      }
      set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
      incr annotated
      continue
    }
    if {![regexp {^(u_core|u_pad|u_)} $inst]} {
      continue
    }
    set pin [sta::find_pin $inst/$pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      incr missing
      continue
    }
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  }
  set activity "[file tail $::env(POWER_ACTIVITY)] on $annotated pins and ports, $missing not in this netlist"
  puts "power_report: activity $activity"
}

# Write each instance with its class, level and power in mW
set table [open $out/instances.tsv w]
puts $table "# [file tail $database], typical corner, mode func, parasitics $parasitics, activity $activity"
puts $table [join {instance master class unit level internal_mw switching_mw leakage_mw total_mw} \t]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]
      || [string match "sg13g2_Filler*" [$master getName]] || [string match "bondpad*" [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "power_report: no timing instance for $name"
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage sum
  set level -
  if {[dict exists $clock_level $name]} {
    set level [dict get $clock_level $name]
  }
  puts $table [join [list $name [$master getName] [instance_class $inst] [instance_unit $name] $level \
    [format %.6f [expr {$internal * 1e3}]] [format %.6f [expr {$switching * 1e3}]] \
    [format %.6f [expr {$leakage * 1e3}]] [format %.6f [expr {$sum * 1e3}]]] \t]
  set total [expr {$total + $sum}]
  incr count
}
close $table

# Clock sink pins with their capacitance
set sinks [open $out/sink_pins.tsv w]
puts $sinks [join {instance pin kind capacitance_ff} \t]
set pin_caps [dict create]
foreach entry $sink_pins {
  lassign $entry name pin kind
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $pin_caps $master/$pin]} {
    set lib_pin [get_lib_pins -quiet */$master/$pin]
    if {[llength $lib_pin] != 1} {
      error "power_report: no single Liberty pin $master/$pin"
    }
    dict set pin_caps $master/$pin [expr {[get_property $lib_pin capacitance] * 1e3}]
  }
  set cap [format %.3f [dict get $pin_caps $master/$pin]]
  puts $sinks [join [list $name $pin $kind $cap] \t]
}
close $sinks

report_power > $out/report_power.txt
puts [format "power_report: %d instances, %.3f mW in all, written to %s" $count [expr {$total * 1e3}] $out]
