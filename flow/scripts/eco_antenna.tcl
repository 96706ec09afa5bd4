# Antenna diodes beside macro inputs

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_db $build/6_3_hold.odb
define_corners fast
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
set_flow_rc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${clock_min_layer}-${clock_max_layer}

# Macro inputs that need a diode at the pin
# Every address input of every macro gets a diode, functional and BIST, on
# each port. Each address bit drives a 0.2 um2 gate in the macro's
# predecoder, 26 to 46 um inside the pin edge, over macro metal that the LEF
# gives only as partial metal area. The router's antenna check leaves that
# metal out, which hides up to 80 of the kit's cumulative ratio of 200. The
# predecoder stacks the gates of several bits in one column, so the pin
# nearest a marked gate is often not the one that drives it.
# The first data bit of ce_ram1, its mask neighbour and their BIST twins
# keep the diodes that cleared a gate near that pin edge.
set diode_pins {
  u_core.u_chan_est.ce_ram1.u_macro A_DIN[1]
  u_core.u_chan_est.ce_ram1.u_macro A_BIST_DIN[1]
  u_core.u_chan_est.ce_ram1.u_macro A_BM[0]
  u_core.u_chan_est.ce_ram1.u_macro A_BIST_BM[0]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [regexp {^[AB]_(BIST_)?ADDR\[} $pin_name]} {
      lappend diode_pins [$inst getName] $pin_name
    }
  }
}

# Standard-cell inputs that need a diode beside the cell
# The router's check passes such gates, but the strict copy of the kit's
# antenna deck (own-antenna) can find the cumulative ratio just over 200 on
# them. A diode in the next site, joined on Metal1 or Metal2, takes them well
# under the limit. The list names instances of one layout, so it is filled
# from own-antenna on that layout's GDS; it is empty until own-antenna has
# run on the current one.
set gate_diode_pins {}

# Record where every cell stands
foreach inst [$block getInsts] {
  set location([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Place a diode just outside the macro edge that holds the pin
set diode_master [[ord::get_db] findMaster $antenna_cell]
set count 0
foreach {inst_name pin_name} $diode_pins {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_antenna: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_antenna: no connected pin $pin_name on $inst_name"
  }
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {[$pin_box xCenter] - [$diode_master getWidth] / 2}]
  # Diodes at one macro edge go to rows further out in turn, so that the
  # placer need not spread a dozen of them along one row (on r14's first
  # try, 13 at one edge left one 36.9 um from its pin).
  if {![info exists edge_count($inst_name)]} {
    set edge_count($inst_name) 0
  }
  set row [expr {2 + $edge_count($inst_name) % 6}]
  incr edge_count($inst_name)
  set gap [expr {round($row * $row_height * $dbu)}]
  if {[$pin_box yCenter] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yCenter]} {
    set y [expr {[$macro_box yMin] - $gap}]
  } else {
    set y [expr {[$macro_box yMax] + $gap - round($row_height * $dbu)}]
  }
  incr count
  set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "eco_antenna: diode $count on [$net getName] at $inst_name/$pin_name"
}
# Place a diode at the right edge of each cell in the gate list
set gate_count 0
foreach {inst_name pin_name} $gate_diode_pins {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_antenna: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_antenna: no connected pin $pin_name on $inst_name"
  }
  set net [$iterm getNet]
  set box [$inst getBBox]
  incr gate_count
  set diode [odb::dbInst_create $block $diode_master eco_antenna_gate_diode_$gate_count]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setOrient [$inst getOrient]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "eco_antenna: gate diode $gate_count on [$net getName] at $inst_name/$pin_name"
}
detailed_placement
check_placement -verbose

# Each diode must stand near its pin once legal: the rows just outside
# some macro edges are full, and on r14's first tries the placer took a
# diode of ce_ram1 36.9 and 39.2 um away. The bar is 60 um, path length.
set number 0
foreach {inst_name pin_name} $diode_pins {
  incr number
  set pin_box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set diode_box [[[$block findInst eco_antenna_diode_$number] findITerm A] getBBox]
  set distance [expr {(abs([$pin_box xCenter] - [$diode_box xCenter]) + abs([$pin_box yCenter] - [$diode_box yCenter])) / double($dbu)}]
  puts [format "eco_antenna: diode %d placed %.1f um from %s/%s" $number $distance $inst_name $pin_name]
  if {$distance > 60.0} {
    error "eco_antenna: diode $number stands $distance um from $inst_name/$pin_name"
  }
}

# Split core nets over the fanout limit
# The resizer's capacitance repair in the electrical ECO pays no heed to
# fanout: on r15 it left max_cap30776 driving 14 loads against the limit of
# 8. The driver keeps its seven nearest loads, and the rest go to strong
# buffers beside them, eight at most each.
set fanout_limit 8
set fanout_cell sg13g2_buf_8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set load_count 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr load_count
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
  }
  if {$load_count <= $fanout_limit || $driver eq "" || $clocked || ![[[$driver getInst] getMaster] isCore]} {
    continue
  }
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set driver_box [$driver getBBox]
  set ranked {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend ranked [list [expr {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])}] $pin]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set moved [lrange $ranked [expr {$fanout_limit - 1}] end]
  while {[llength $moved]} {
    set group [lrange $moved 0 [expr {$fanout_limit - 1}]]
    set moved [lrange $moved $fanout_limit end]
    set pins {}
    set x 0
    set y 0
    foreach entry $group {
      set pin [lindex $entry 1]
      lappend pins $pin
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    set buffer_location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
    incr split
    insert_buffer -buffer_cell $fanout_cell -load_pins $pins -location $buffer_location \
      -buffer_name eco_antenna_fanout_$split -net_name eco_antenna_fanout_net_$split
    puts "eco_antenna: [$net getName] drove $load_count loads, [llength $group] moved to eco_antenna_fanout_$split"
  }
}
if {$split} {
  detailed_placement
  check_placement -verbose
}
puts "eco_antenna: $split fanout buffers added"

# Keep signal wires on TopMetal2 away from the wide supply straps
# The kit's rule TM2.bR asks 5.0 um between TopMetal2 lines where one is
# wider than 2.5 um and they run side by side for more than 50 um; the
# router knows only the layer's 2.0 um. On r13 one signal ran 700 um beside
# a 10 um strap at 3.98 um (the only DRC marker of run r13_record). Every
# strap wider than 2.5 um gets a TopMetal2 obstruction 3.2 um wider on each
# side, so that a wire held 2.0 um off it stands 5.2 um from the strap, and
# every signal net with a TopMetal2 segment that breaks the rule is routed
# again, as is any other net with TopMetal2 inside the obstructions. The
# obstructions stay in the database for later routing.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set tm2_margin [expr {round(3.2 * $dbu)}]
set tm2_wide [expr {round(2.5 * $dbu)}]
set tm2_reach [expr {round(5.2 * $dbu)}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} {
        continue
      }
      if {[$box getDX] > $tm2_wide && [$box getDY] > $tm2_wide} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "eco_antenna: no TopMetal2 strap wider than 2.5 um found"
}
foreach strap $straps {
  lassign $strap x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    odb::dbObstruction_create $block $tm2 $x0 [expr {$y0 - $tm2_margin}] $x1 [expr {$y1 + $tm2_margin}]
  } else {
    odb::dbObstruction_create $block $tm2 [expr {$x0 - $tm2_margin}] $y0 [expr {$x1 + $tm2_margin}] $y1
  }
}
# Each wire is decoded path by path; a point on TopMetal2 within 5.2 um
# (plus half a wire's width) of a strap marks the net.
set reach [expr {$tm2_reach + [$tm2 getWidth] / 2}]
set boxes [lmap strap $straps {
  lassign $strap x0 y0 x1 y1
  list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
}]
set decoder [odb::new_dbWireDecoder]
set tm2_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set on_tm2 0
  set close 0
  while {!$close} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$on_tm2} {
        lassign [$decoder getPoint] px py
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            set close 1
            break
          }
        }
      }
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
              || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE
              || $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set on_tm2 [expr {[$decoder getLayer] eq $tm2}]
    }
  }
  if {$close} {
    lappend tm2_nets [$net getName]
  }
}
puts "eco_antenna: [llength $straps] TopMetal2 straps, [llength $tm2_nets] signal nets within 5.2 um of one: $tm2_nets"

# Take the wires off every net whose pins changed or moved
set touched $tm2_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists location($name)] && $location($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_antenna: [llength $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/eco_antenna_congestion.rpt
detailed_route -output_drc $reports/eco_antenna_drc.rpt -verbose 1

# Mend antennas of the rerouted nets
# A fanout split moves loads onto a new wire, which can break the ratio.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $reports/eco_antenna_drc.rpt -verbose 1
  incr round
}
set antenna_nets [check_antennas -report_file $reports/eco_antenna_antennas.txt]
if {$antenna_nets != 0} {
  error "eco_antenna: the router's antenna check finds $antenna_nets nets over the ratio after the ECO's route"
}

# Check that each diode stands near its pin
set number 0
foreach {inst_name pin_name} $diode_pins {
  incr number
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set diode [$block findInst eco_antenna_diode_$number]
  set pin_box [$iterm getBBox]
  set diode_box [[$diode findITerm A] getBBox]
  set distance [expr {(abs([$pin_box xCenter] - [$diode_box xCenter]) + abs([$pin_box yCenter] - [$diode_box yCenter])) / double($dbu)}]
  if {$distance > 60.0} {
    error "eco_antenna: diode $number stands $distance um from $inst_name/$pin_name"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire eq "NULL"} {
    error "eco_antenna: [[$iterm getNet] getName] has no wires"
  }
  puts [format "eco_antenna: diode %d %.1f um from %s/%s" $number $distance $inst_name $pin_name]
}

# Check that each gate diode stands beside its cell
set number 0
foreach {inst_name pin_name} $gate_diode_pins {
  incr number
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set diode_box [[[$block findInst eco_antenna_gate_diode_$number] findITerm A] getBBox]
  set pin_box [$iterm getBBox]
  set distance [expr {(abs([$pin_box xCenter] - [$diode_box xCenter]) + abs([$pin_box yCenter] - [$diode_box yCenter])) / double($dbu)}]
  if {$distance > 20.0} {
    error "eco_antenna: gate diode $number stands $distance um from $inst_name/$pin_name"
  }
  puts [format "eco_antenna: gate diode %d %.1f um from %s/%s" $number $distance $inst_name $pin_name]
}

# Stop on a core net that is left without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} {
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
  error "eco_antenna: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}
# Move apart via cuts of different nets at the minimum spacing
source [file join [file dirname [info script]] via_spacing.tcl]

filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the chip ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "eco_antenna: $count diodes at macro pins and $gate_count beside cells added"
