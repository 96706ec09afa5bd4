# Antenna diodes and the Viterbi clock trim of flow run r18

source [file join [file dirname [info script]] .. config.tcl]
source [file join [file dirname [info script]] .. scripts common.tcl]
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
# The router's antenna check, like the kit's deck, credits the driver's
# diffusion to the whole net, whatever metal joins it. The kit's deck with
# credit only for a diode joined below the layer being judged
# (make own-antenna) found one gate at risk on route-6, behind A_ADDR[7] of
# ce_ram0. The router had laid 180 um of Metal3 from the pin to a Metal4 drop
# towards the driver, so the gate saw a cumulative ratio of 244 against 200
# before Metal4 joined the driver.
# On flow run r13 the same deck found gates over 200 inside ce_ram1 (up to
# 253), cs_ram1 (216.7) and tdi's third macro (213.7), each 40 to 55 um
# inside the macro and within 5 um in x of two groups of address pins: the
# bits 2 to 5 and the bits 6 and 7 of the single-port macros, and the bits
# 4 and 5 of the two-port one. The deck's report names the gate, not the
# pin, and on route-7 a diode at the nearest pin (A_BIST_ADDR[6] of
# ce_ram0) left the marker while one at A_ADDR[7] cleared it, so each group
# gets a diode at every functional and BIST address pin. The first route
# of r14 with them moved net13376 and left cs_ram1's A_ADDR[8] at a
# Metal4 ratio of 264 by the router's own check, so the bit 8 of the
# two-port macro has its diodes too, and the stage stops on any net that the
# router's check finds over the ratio.
# On r15 the deck found one more gate in ce_ram1, at a cumulative ratio of
# 204.5, 5 to 8 um inside the macro between the pins A_BM[0] and A_DIN[1],
# so both pins and their BIST twins get a diode too.
# On r17 the deck found two gates of ce_ram0 at 205.7 and 204.5, 35 and
# 27 um inside the macro, beside the pins of the address bits 6 and 7 and
# beside the enables and the address bits 0 and 1. Each pin within 3.5 um
# in x of a marker gets a diode. It also found the input of place13172, a
# buffer that a TopMetal1 route joins to its driver, at 200.6.
set diode_pins {
  u_core.u_chan_est.ce_ram0.u_macro A_ADDR[7]
  u_core.u_chan_est.ce_ram0.u_macro A_ADDR[6]
  u_core.u_chan_est.ce_ram0.u_macro A_BIST_ADDR[6]
  u_core.u_chan_est.ce_ram0.u_macro A_BIST_ADDR[7]
  u_core.u_chan_est.ce_ram0.u_macro A_MEN
  u_core.u_chan_est.ce_ram0.u_macro A_BIST_MEN
  u_core.u_chan_est.ce_ram0.u_macro A_ADDR[0]
  u_core.u_chan_est.ce_ram0.u_macro A_ADDR[1]
  u_core.u_chan_est.ce_ram0.u_macro A_BIST_EN
  u_core.u_chan_est.ce_ram0.u_macro A_WEN
  place13172 A
  u_core.u_chan_est.ce_ram1.u_macro A_DIN[1]
  u_core.u_chan_est.ce_ram1.u_macro A_BIST_DIN[1]
  u_core.u_chan_est.ce_ram1.u_macro A_BM[0]
  u_core.u_chan_est.ce_ram1.u_macro A_BIST_BM[0]
}
foreach {macro bits ports} {
  u_core.u_chan_est.ce_ram1.u_macro {2 3 4 5 6 7} {A}
  u_core.u_chan_est.cs_ram1.u_macro {4 5 8} {A B}
  u_core.u_tdi.g_macro\\[2\\].u_ram.u_macro {2 3 4 5 6 7} {A}
} {
  foreach port $ports {
    foreach bit $bits {
      lappend diode_pins $macro ${port}_ADDR\[$bit\] $macro ${port}_BIST_ADDR\[$bit\]
    }
  }
}

# Bring the Viterbi macro's clock back inside R8
# The electrical ECO delays a macro clock that leads its pin-edge registers
# by more than 0.9 ns. On r17 it put a sg13g2_dlygate4sd1_1 ahead of the
# branch of vit_ram, which was 1.023 ns ahead, and left it 0.694 ns ahead
# by the own clock-skew check, under R8's 0.7 ns. With sg13g2_buf_1 in
# that place the check reads 0.807 ns on a copy of r17.
set trim_macro u_core.u_viterbi.vit_ram.u_macro
set trim_branch ""
foreach iterm [[[[$block findInst $trim_macro] findITerm A_CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set trim_branch [$iterm getInst]
  }
}
set trim_cell ""
if {$trim_branch ne ""} {
  foreach iterm [[[$trim_branch findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set trim_cell [$iterm getInst]
    }
  }
}
if {$trim_cell eq "" || [[$trim_cell getMaster] getName] ne "sg13g2_dlygate4sd1_1"} {
  error "eco_antenna: no sg13g2_dlygate4sd1_1 ahead of the clock branch of $trim_macro"
}

# Record where every cell stands
foreach inst [$block getInsts] {
  set location([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
$trim_cell swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "eco_antenna: [$trim_cell getName] ahead of [$trim_branch getName] for $trim_macro is now sg13g2_buf_1"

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
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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

# Stop on a core net that is left without wires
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
  error "eco_antenna: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}
# Move apart via cuts of different nets at the minimum spacing
source [file join [file dirname [info script]] .. scripts via_spacing.tcl]

filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the chip ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "eco_antenna: $count diodes added"
