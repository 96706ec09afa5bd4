# Via cut spacing

# Magic merge distance by cut layer
# Magic's IHP GDS reading rules grow every Via1 to Via4 cut by 5 nm and
# close gaps with a 105 nm grow and shrink, so two cuts that face each other
# across 0.22 um or less, which is the LEF spacing itself, become one contact
# and short their nets in LVS. TopVia1 cuts grow by 100 nm and close with
# 110 nm (0.42 um, again the LEF spacing). TopVia2 cuts grow by 500 nm and
# close with 25 nm (1.05 um), just under their 1.06 um spacing. The rules then
# open with nearly the cut width, so only cuts that face each other over most
# of their width merge, but every facing pair is moved to keep a margin.
# Cuts are binned by layer on a grid of the merge gap plus twice the cut,
# so that a pair always lies in one bin or two next to each other.
namespace eval via_spacing {
  variable layers {
    Via1    {merge 0.22 bin 0.6}
    Via2    {merge 0.22 bin 0.6}
    Via3    {merge 0.22 bin 0.6}
    Via4    {merge 0.22 bin 0.6}
    TopVia1 {merge 0.42 bin 1.3}
    TopVia2 {merge 1.05 bin 2.9}
  }
}

# Cut and metal shapes of a via, relative to its origin
proc via_spacing::via_shapes {via} {
  variable via_cache
  if {![info exists via_cache($via)]} {
    set shapes {}
    foreach box [$via getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set via_cache($via) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $shapes]
  }
  return $via_cache($via)
}

# Place a master's box on an instance
# Core cells stand in R0, MX, MY or R180 with their origin at the lower left.
proc via_spacing::place_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  return {}
}

# Record one cut in its bin
proc via_spacing::add_cut {layer x0 y0 x1 y1 owner key} {
  variable cut
  variable bins
  variable bin_dbu
  variable cut_count
  variable owner_cuts
  variable cut_by_key
  set id [incr cut_count]
  set cut($id) [list $layer $x0 $y0 $x1 $y1 $owner $key]
  set bin [dict get $bin_dbu $layer]
  lappend bins($layer,[expr {($x0 + $x1) / 2 / $bin}],[expr {($y0 + $y1) / 2 / $bin}]) $id
  if {$key ne ""} {
    lappend owner_cuts($owner) $id
    set cut_by_key($key) $id
  }
}

# Record the via cuts of one net's wire
# A wire cut is keyed by net, via number and cut number, so that it is found
# again after its net has been written anew.
proc via_spacing::add_net_cuts {net} {
  variable merge
  variable decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set name [$net getName]
  $decoder begin $wire
  set number 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op != $odb::dbWireDecoder_TECH_VIA && $op != $odb::dbWireDecoder_VIA} {
      continue
    }
    incr number
    lassign [$wire getCoord [$decoder getJunctionId]] x y
    set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
    set part 0
    foreach shape [lindex [via_shapes $via] 2] {
      lassign $shape layer x0 y0 x1 y1
      if {[dict exists $merge $layer]} {
        add_cut $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] \
          $name $name,$number,[incr part]
      }
    }
  }
}

# Forget the cuts of one net's wire
proc via_spacing::drop_net_cuts {name} {
  variable cut
  variable owner_cuts
  variable cut_by_key
  if {![info exists owner_cuts($name)]} {
    return
  }
  foreach id $owner_cuts($name) {
    set key [lindex $cut($id) 6]
    if {$cut_by_key($key) == $id} {
      unset cut_by_key($key)
    }
    unset cut($id)
  }
  unset owner_cuts($name)
}

# Gap and facing axis of two cuts
# Returns {gap axis} with axis x when the cuts stand side by side in x, or
# an empty list when they do not face each other over a non-zero overlap.
proc via_spacing::facing {first second} {
  lassign $first layer ax0 ay0 ax1 ay1
  lassign $second layer bx0 by0 bx1 by1
  set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
  set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
  if {$gap_y < 0 && $gap_x >= $gap_y} {
    return [list $gap_x x]
  }
  if {$gap_x < 0} {
    return [list $gap_y y]
  }
  return {}
}

# Find the facing pairs of given cuts within the merge gap
# Cuts are binned by centre on a grid wider than a cut and its merge gap, so
# a pair always lies in one bin or two next to each other. A pair of two
# given cuts is reported once.
proc via_spacing::find_pairs {ids} {
  variable cut
  variable bins
  variable bin_dbu
  variable merge_dbu
  foreach id $ids {
    set given($id) 1
  }
  set pairs {}
  foreach first $ids {
    if {![info exists cut($first)]} {
      continue
    }
    lassign $cut($first) layer ax0 ay0 ax1 ay1 owner
    set limit [dict get $merge_dbu $layer]
    set bin [dict get $bin_dbu $layer]
    set i [expr {($ax0 + $ax1) / 2 / $bin}]
    set j [expr {($ay0 + $ay1) / 2 / $bin}]
    foreach {di dj} {-1 -1 -1 0 -1 1 0 -1 0 0 0 1 1 -1 1 0 1 1} {
      set key $layer,[expr {$i + $di}],[expr {$j + $dj}]
      if {![info exists bins($key)]} {
        continue
      }
      foreach second $bins($key) {
        if {![info exists cut($second)] || ([info exists given($second)] && $second <= $first)} {
          continue
        }
        lassign $cut($second) layer bx0 by0 bx1 by1 other
        if {$other eq $owner} {
          continue
        }
        set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
        if {$gap_y < 0 && $gap_x <= $limit} {
          lappend pairs [list $first $second {*}[facing $cut($first) $cut($second)]]
        } elseif {$gap_x < 0 && $gap_y <= $limit} {
          lappend pairs [list $first $second {*}[facing $cut($first) $cut($second)]]
        }
      }
    }
  }
  return $pairs
}

# Read a net's wire into paths of items
proc via_spacing::read_wire {net} {
  variable decoder
  set paths {}
  set items {}
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      if {[llength $items]} {
        lappend paths [list $layer $type $items]
      }
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set items {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend items [list point {*}[$decoder getPoint] ""]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list techvia [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder's rectangle call has no Tcl form, so the offsets are
      # read from the wire's data after the opcode.
      set index [$decoder getJunctionId]
      set wire [$net getWire]
      lappend items [list rect {*}[lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend items [list iterm [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend items [list bterm [$decoder getBTerm]]
    } else {
      return -code error "opcode $op"
    }
  }
  if {[llength $items]} {
    lappend paths [list $layer $type $items]
  }
  return $paths
}

# Write paths of items back as the net's wire
proc via_spacing::write_wire {net paths} {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    lassign $path layer type items
    $encoder newPath $layer $type
    foreach item $items {
      set args [lrange $item 1 end]
      switch [lindex $item 0] {
        point {
          lassign $args x y ext
          if {$ext eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
        techvia { $encoder addTechVia {*}$args }
        via { $encoder addVia {*}$args }
        rect { $encoder addRect {*}$args }
        iterm { $encoder addITerm {*}$args }
        bterm { $encoder addBTerm {*}$args }
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# Pin shapes of a net by layer
proc via_spacing::pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          set placed [place_box $inst $box]
          if {[llength $placed]} {
            lappend shapes [list [[$box getTechLayer] getName] {*}$placed]
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Shapes of the paths with their points moved
# Returns shapes {kind layer x0 y0 x1 y1} for segments, via metals and
# patches. Segments take half the layer width at the sides and the point's
# extension, or half the width, at the ends.
proc via_spacing::wire_shapes {paths moved} {
  set shapes {}
  set p 0
  foreach path $paths {
    lassign $path layer type items
    set layer_name [$layer getName]
    set half [expr {[$layer getWidth] / 2}]
    set last {}
    set i 0
    foreach item $items {
      set key $p,$i
      switch [lindex $item 0] {
        point {
          lassign $item kind x y ext
          if {[dict exists $moved $key]} {
            lassign [dict get $moved $key] x y
          }
          if {$ext eq ""} {
            set ext $half
          }
          if {[llength $last]} {
            lassign $last lx ly lext
            if {$lx == $x} {
              lappend shapes [list segment $layer_name [expr {$x - $half}] [expr {min($y, $ly) - $ext}] \
                [expr {$x + $half}] [expr {max($y, $ly) + $ext}]]
            } else {
              lappend shapes [list segment $layer_name [expr {min($x, $lx) - $ext}] [expr {$y - $half}] \
                [expr {max($x, $lx) + $ext}] [expr {$y + $half}]]
            }
          }
          set last [list $x $y $ext]
        }
        techvia -
        via {
          lassign $last x y
          lassign [via_shapes [lindex $item 1]] bottom top boxes
          foreach box $boxes {
            lassign $box box_layer x0 y0 x1 y1
            if {$box_layer eq $bottom || $box_layer eq $top} {
              lappend shapes [list via:$key $box_layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
          }
          set layer_name [expr {$layer_name eq $bottom ? $top : $bottom}]
          set half [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / 2}]
        }
        rect {
          lassign $last x y
          lassign $item kind x0 y0 x1 y1
          lappend shapes [list rect $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
      }
      incr i
    }
    incr p
  }
  return $shapes
}

# Area of a box that the pin shapes on its layer cover
# A pin can be drawn as several overlapping rectangles, so the area is
# summed over the grid of their clipped edges.
proc via_spacing::pin_cover {pins layer x0 y0 x1 y1} {
  set clipped {}
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach pin $pins {
    lassign $pin kind pin_layer px0 py0 px1 py1
    set px0 [expr {max($px0, $x0)}]
    set py0 [expr {max($py0, $y0)}]
    set px1 [expr {min($px1, $x1)}]
    set py1 [expr {min($py1, $y1)}]
    if {$pin_layer eq $layer && $px0 < $px1 && $py0 < $py1} {
      lappend clipped [list $px0 $py0 $px1 $py1]
      lappend xs $px0 $px1
      lappend ys $py0 $py1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i-1]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j-1]) / 2.0}]
      foreach box $clipped {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $cx && $cx < $bx1 && $by0 < $cy && $cy < $by1} {
          set area [expr {$area + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
          break
        }
      }
    }
  }
  return $area
}

# Count the connected groups of a net's wire and pin shapes
proc via_spacing::group_count {shapes} {
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set groups $count
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] kind layer ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] kind other bx0 by0 bx1 by1
      if {$other ne $layer || $bx0 > $ax1 || $ax0 > $bx1 || $by0 > $ay1 || $ay0 > $by1} {
        continue
      }
      set a $i
      while {$parent($a) != $a} { set a $parent($a) }
      set b $j
      while {$parent($b) != $b} { set b $parent($b) }
      if {$a != $b} {
        set parent($a) $b
        incr groups -1
      }
    }
  }
  return $groups
}

# Try to move one via of a net along an axis
# Points that meet the via on one of its layers move with it. A segment
# along the axis stretches, and one across the axis moves whole, taking the
# point at its far end along. Returns {moved_points shifted_length}, or an
# empty list when the move would split the net, leave less of the via metal
# that only a pin holds on that pin, or move more than a short jog.
proc via_spacing::try_move {net paths via_key axis distance} {
  set p 0
  foreach path $paths {
    lassign $path layer type items
    set layer_name [$layer getName]
    set last ""
    set i 0
    foreach item $items {
      switch [lindex $item 0] {
        point {
          lassign $item kind x y
          set location($p,$i) [list $x $y]
          set layers($p,$i) [list $layer_name]
          lappend at($x,$y) $p,$i
          if {$last ne ""} {
            lappend neighbours($p,$i) $last
            lappend neighbours($last) $p,$i
          }
          set last $p,$i
        }
        techvia -
        via {
          lassign [via_shapes [lindex $item 1]] bottom top
          set layer_name [expr {$layer_name eq $bottom ? $top : $bottom}]
          set via_point($p,$i) $last
          lappend point_vias($last) $p,$i
          lappend layers($last) $layer_name
        }
      }
      incr i
    }
    incr p
  }
  if {![info exists via_point($via_key)]} {
    return {}
  }

  # Gather the points that move
  set queue [list $via_point($via_key)]
  set moved {}
  set shifted 0
  while {[llength $queue]} {
    set point [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $moved $point]} {
      continue
    }
    lassign $location($point) x y
    if {$axis eq "x"} {
      set place [list [expr {$x + $distance}] $y]
    } else {
      set place [list $x [expr {$y + $distance}]]
    }
    dict set moved $point $place
    if {[dict size $moved] > 12} {
      return {}
    }
    foreach other $at($x,$y) {
      foreach layer $layers($other) {
        if {$layer in $layers($point)} {
          lappend queue $other
          break
        }
      }
    }
    if {![info exists neighbours($point)]} {
      continue
    }
    foreach other $neighbours($point) {
      lassign $location($other) ox oy
      if {($axis eq "x" && $oy != $y) || ($axis eq "y" && $ox != $x)} {
        if {![dict exists $moved $other]} {
          lappend queue $other
          set shifted [expr {$shifted + abs($ox - $x) + abs($oy - $y)}]
        }
      } elseif {[list $ox $oy] eq $place} {
        return {}
      }
    }
  }

  # Keep the net in one piece
  set pins [lmap shape [pin_shapes $net] {list pin {*}$shape}]
  set before [wire_shapes $paths {}]
  set after [wire_shapes $paths $moved]
  if {[group_count [concat $before $pins]] != [group_count [concat $after $pins]]} {
    return {}
  }

  # Keep via metal that only a pin holds on that pin
  foreach point [dict keys $moved] {
    if {![info exists point_vias($point)]} {
      continue
    }
    foreach key $point_vias($point) {
      foreach shape $before {
        lassign $shape kind layer x0 y0 x1 y1
        if {$kind ne "via:$key"} {
          continue
        }
        set held 0
        foreach other $before {
          lassign $other other_kind other_layer ox0 oy0 ox1 oy1
          if {$other_kind ne $kind && $other_layer eq $layer && $ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1} {
            set held 1
            break
          }
        }
        if {$held} {
          continue
        }
        set covered [pin_cover $pins $layer $x0 $y0 $x1 $y1]
        if {$axis eq "x"} {
          incr x0 $distance
          incr x1 $distance
        } else {
          incr y0 $distance
          incr y1 $distance
        }
        if {[pin_cover $pins $layer $x0 $y0 $x1 $y1] < $covered} {
          return {}
        }
      }
    }
  }
  return [list $moved $shifted]
}

# Centre of the pin under a via, along an axis
# Returns an empty string when no pin of the net holds the via's point.
proc via_spacing::pin_centre {net layer_names x y axis} {
  foreach pin [pin_shapes $net] {
    lassign $pin layer x0 y0 x1 y1
    if {$layer in $layer_names && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      return [expr {$axis eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    }
  }
  return ""
}

# Count the router's DRC markers in a box
proc via_spacing::marker_count {box} {
  variable block
  variable drc_report
  drt::check_drc -box $box -output_file $drc_report -marker_name via_spacing
  set category [$block findMarkerCategory via_spacing]
  if {$category eq "NULL"} {
    return 0
  }
  set count [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category
  return $count
}

# Count the router's DRC markers in boxes of the chip as it is now
# The session's router keeps the wires that it last read, so the chip is
# written out and checked in a fresh session.
proc via_spacing::fresh_marker_counts {boxes} {
  variable reports
  set database $reports/via_spacing_check.odb
  set script $reports/via_spacing_check.tcl
  write_db $database
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "set block \[ord::get_db_block\]"
  foreach box $boxes {
    puts $file "drt::check_drc -box {$box} -output_file $reports/via_spacing_drc.rpt -marker_name via_spacing"
    puts $file "set category \[\$block findMarkerCategory via_spacing\]"
    puts $file "puts \"via_spacing_markers \[expr {\$category eq {NULL} ? 0 : \[\$category getMarkerCount\]}\]\""
    puts $file "if {\$category ne {NULL}} { odb::dbMarkerCategory_destroy \$category }"
  }
  close $file
  set failed [catch {exec openroad -no_init -threads 1 -exit $script 2>@1} output]
  file delete $database $script
  set counts [regexp -all -inline -line {^via_spacing_markers (\d+)$} $output]
  set counts [lmap {line count} $counts {set count}]
  if {$failed || [llength $counts] != [llength $boxes]} {
    error "via_spacing: the DRC check of the moves failed: [string range $output end-2000 end]"
  }
  return $counts
}

# Paths with some points moved
proc via_spacing::moved_paths {paths moved} {
  set result {}
  set p 0
  foreach path $paths {
    lassign $path layer type items
    set i 0
    set new_items {}
    foreach item $items {
      if {[lindex $item 0] eq "point" && [dict exists $moved $p,$i]} {
        lassign [dict get $moved $p,$i] x y
        lset item 1 $x
        lset item 2 $y
      }
      lappend new_items $item
      incr i
    }
    lappend result [list $layer $type $new_items]
    incr p
  }
  return $result
}

# Ways to move one cut of a pair clear of the other
# Each cut on a routed wire is tried at the centre of its pin, when that
# lies far enough away, and at the smallest clearing step. Returns the moves
# {shifted net paths moved mover other distance box}, those that shift the
# least wire across its own direction first, where box holds the moved
# points with a micron around them.
proc via_spacing::move_options {pair} {
  variable cut
  variable block
  variable merge_dbu
  variable grid
  lassign $pair first second gap axis
  set layer [lindex $cut($first) 0]
  set need [expr {[dict get $merge_dbu $layer] - $gap + $grid}]
  set margin [expr {[$block getDefUnits]}]
  set options {}
  foreach {mover other} [list $first $second $second $first] {
    lassign $cut($mover) layer x0 y0 x1 y1 owner key
    if {$key eq ""} {
      continue
    }
    lassign $cut($other) layer ox0 oy0 ox1 oy1
    set centre [expr {$axis eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    set other_centre [expr {$axis eq "x" ? ($ox0 + $ox1) / 2 : ($oy0 + $oy1) / 2}]
    set direction [expr {$centre > $other_centre ? 1 : -1}]
    set net [$block findNet $owner]
    if {[catch {read_wire $net} paths]} {
      continue
    }

    # Find the via by its number in the wire
    set number [lindex [split $key ,] end-1]
    set via_key ""
    set count 0
    set p 0
    foreach path $paths {
      set i 0
      foreach item [lindex $path 2] {
        if {[lindex $item 0] in {techvia via} && [incr count] == $number} {
          set via_key $p,$i
          set via_layers [lrange [via_shapes [lindex $item 1]] 0 1]
        }
        incr i
      }
      incr p
    }
    if {$via_key eq ""} {
      continue
    }

    set distances [list [expr {$direction * $need}]]
    set pin [pin_centre $net $via_layers [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $axis]
    if {$pin ne ""} {
      set to_pin [expr {round(($pin - $centre) / double($grid)) * $grid}]
      if {$to_pin * $direction > $need} {
        set distances [linsert $distances 0 $to_pin]
      }
    }
    foreach distance $distances {
      set result [try_move $net $paths $via_key $axis $distance]
      if {[llength $result] == 0} {
        continue
      }
      lassign $result moved shifted
      set xs {}
      set ys {}
      dict for {point place} $moved {
        lassign [split $point ,] p i
        lappend xs [lindex $paths $p 2 $i 1] [lindex $place 0]
        lappend ys [lindex $paths $p 2 $i 2] [lindex $place 1]
      }
      set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
      set dbu [expr {double($margin)}]
      set x [expr {($x0 + $x1) / 2 / $dbu}]
      set y [expr {($y0 + $y1) / 2 / $dbu}]
      set new_x [expr {$axis eq "x" ? $x + $distance / $dbu : $x}]
      set new_y [expr {$axis eq "y" ? $y + $distance / $dbu : $y}]
      set label [format "%s %s (%.3f, %.3f) to (%.3f, %.3f), beside %s at (%.3f, %.3f), gap %.3f to %.3f um" \
        $layer $owner $x $y $new_x $new_y [lindex $cut($other) 5] [expr {($ox0 + $ox1) / 2 / $dbu}] \
        [expr {($oy0 + $oy1) / 2 / $dbu}] [expr {$gap / $dbu}] [expr {($gap + abs($distance)) / $dbu}]]
      lappend options [list $shifted $net $paths $moved $label $box]
    }
  }
  return [lsort -integer -index 0 $options]
}

# Write one move into the chip and report it
proc via_spacing::apply_move {option} {
  lassign $option shifted net paths moved label
  write_wire $net [moved_paths $paths $moved]
  puts "via_spacing: moved $label"
  drop_net_cuts [$net getName]
  add_net_cuts $net
  return $label
}

# Undo one move
proc via_spacing::undo_move {option} {
  lassign $option shifted net paths
  write_wire $net $paths
  drop_net_cuts [$net getName]
  add_net_cuts $net
}

# Describe a pair for a message
proc via_spacing::describe {pair} {
  variable cut
  variable block
  set dbu [$block getDefUnits]
  lassign $pair first second gap
  lassign $cut($first) layer x0 y0 x1 y1 owner
  lassign $cut($second) layer ox0 oy0 ox1 oy1 other
  return [format "%s %s (%.3f, %.3f) and %s (%.3f, %.3f), gap %.3f um" $layer $owner \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $other \
    [expr {($ox0 + $ox1) / 2.0 / $dbu}] [expr {($oy0 + $oy1) / 2.0 / $dbu}] [expr {$gap / double($dbu)}]]
}

# Check and repair the routed chip
# The body runs as a lambda in the namespace, so that the sourcing stage's
# own variables (net, count, decoder) are left as they were.
apply {{block reports} {
  variable cut
  variable cut_by_key
  variable bins
  variable cut_count
  variable merge
  variable merge_dbu
  variable moves
  variable decoder
  variable grid
  variable bin_dbu

  # Set up the grid and tables
  set start [clock milliseconds]
  set dbu [$block getDefUnits]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set merge {}
  set merge_dbu {}
  set bin_dbu {}
  foreach {layer sizes} [set [namespace current]::layers] {
    dict set merge $layer 1
    dict set merge_dbu $layer [expr {round([dict get $sizes merge] * $dbu)}]
    dict set bin_dbu $layer [expr {round([dict get $sizes bin] * $dbu)}]
  }
  set decoder [odb::new_dbWireDecoder]
  set cut_count 0
  set moves {}
  array unset cut
  array unset bins
  array unset [namespace current]::owner_cuts
  array unset [namespace current]::cut_by_key
  set [namespace current]::block $block
  set [namespace current]::drc_report $reports/via_spacing_drc.rpt
  set [namespace current]::reports $reports

  # Collect the cuts of routed wires
  # The search covers the cuts of every net's routed wire, the special nets'
  # via arrays near them, and the pin and obstruction cuts of core cells. The
  # SRAM abstracts hold no cut shapes.
  foreach net [$block getNets] {
    add_net_cuts $net
  }
  set wire_count $cut_count
  puts "via_spacing: $wire_count wire cuts read in [expr {([clock milliseconds] - $start) / 1000}] s"

  # Collect the special nets' cuts near a wire cut
  # The power grid's via arrays hold far more cuts than the wires, so only
  # arrays within a 4 um area of a wire cut are taken. Their cuts stay where
  # they are, and only the wire cut of a pair can move.
  set area [expr {round(4.0 * $dbu)}]
  for {set id 1} {$id <= $wire_count} {incr id} {
    lassign $cut($id) layer x0 y0
    set wire_area($layer,[expr {$x0 / $area}],[expr {$y0 / $area}]) 1
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set shapes [lindex [via_shapes $via] 2]
        set layer ""
        foreach shape $shapes {
          if {[dict exists $merge [lindex $shape 0]]} {
            set layer [lindex $shape 0]
            break
          }
        }
        if {$layer eq ""} {
          continue
        }
        set near 0
        for {set i [expr {[$box xMin] / $area - 1}]} {$i <= [$box xMax] / $area + 1 && !$near} {incr i} {
          for {set j [expr {[$box yMin] / $area - 1}]} {$j <= [$box yMax] / $area + 1} {incr j} {
            if {[info exists wire_area($layer,$i,$j)]} {
              set near 1
              break
            }
          }
        }
        if {!$near} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {[dict exists $merge $layer]} {
            add_cut $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] [$net getName] ""
          }
        }
      }
    }
  }
  set special_count [expr {$cut_count - $wire_count}]
  puts "via_spacing: $special_count special net cuts near wire cuts, [expr {([clock milliseconds] - $start) / 1000}] s"

  # Collect the cuts of cell pins and obstructions
  # A cut in a core cell's abstract is a real cut of its layout. Larger cut
  # obstructions (pads, fillers of the pad ring) are covers whose cuts the
  # database does not hold, and they would not fit the bins, so they are
  # skipped.
  set master_cuts {}
  foreach lib [[$block getDb] getLibs] {
    foreach master [$lib getMasters] {
      set boxes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend boxes [list [$mterm getName] $box]
          }
        }
      }
      foreach box [$master getObstructions] {
        lappend boxes [list "" $box]
      }
      set found {}
      foreach entry $boxes {
        lassign $entry pin box
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $merge [$layer getName]]} {
          continue
        }
        set layer [$layer getName]
        set big_cut [expr {[dict get $bin_dbu $layer] - [dict get $merge_dbu $layer]}]
        if {[$box getDX] <= $big_cut && [$box getDY] <= $big_cut} {
          lappend found [list $pin $layer $box]
        }
      }
      if {[llength $found]} {
        dict set master_cuts [$master getName] $found
      }
    }
  }
  set before $cut_count
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $master_cuts $master_name]} {
      continue
    }
    foreach entry [dict get $master_cuts $master_name] {
      lassign $entry pin layer box
      set owner [$inst getName]/$pin
      if {$pin ne ""} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set owner [[$iterm getNet] getName]
        }
      }
      set placed [place_box $inst $box]
      if {[llength $placed]} {
        add_cut $layer {*}$placed $owner ""
      }
    }
  }
  set cell_count [expr {$cut_count - $before}]
  puts "via_spacing: $cell_count cell cuts in [dict size $master_cuts] masters"

  # Find the pairs
  # A pair of two special net cuts could not be moved here, so the search
  # starts from the wire and cell cuts only.
  set searched {}
  for {set id 1} {$id <= $cut_count} {incr id} {
    if {$id <= $wire_count || $id > $wire_count + $special_count} {
      lappend searched $id
    }
  }
  set pairs [find_pairs $searched]
  set found [llength $pairs]
  puts "via_spacing: $found pairs found in [expr {([clock milliseconds] - $start) / 1000}] s"
  set lines {}
  foreach pair $pairs {
    set line [describe $pair]
    lappend lines $line
    puts "via_spacing: pair $line"
  }

  # Move one cut of each pair
  # VIA_SPACING_CHECK_ONLY=1 skips the moves, so that the check alone can be
  # seen to fail on a chip that has a pair. A pair whose net was written
  # anew for an earlier pair is looked up again by its cut keys. The DRC
  # count around each move is taken before any move is written.
  set check_only [expr {[info exists ::env(VIA_SPACING_CHECK_ONLY)] && $::env(VIA_SPACING_CHECK_ONLY)}]
  set applied {}
  if {$check_only} {
    puts "via_spacing: check only, no cut is moved"
  } else {
    set first_new [expr {$cut_count + 1}]
    set keyed [lmap pair $pairs {
      lassign $pair first second
      list [list $first [lindex $cut($first) 6]] [list $second [lindex $cut($second) 6]]
    }]
    foreach entry $keyed {
      set ids {}
      foreach side $entry {
        lassign $side id key
        if {$key ne ""} {
          set id [expr {[info exists cut_by_key($key)] ? $cut_by_key($key) : ""}]
        }
        lappend ids $id
      }
      lassign $ids first second
      if {$first eq "" || $second eq ""} {
        continue
      }
      set face [facing $cut($first) $cut($second)]
      set layer [lindex $cut($first) 0]
      if {[llength $face] == 0 || [lindex $face 0] > [dict get $merge_dbu $layer]} {
        continue
      }
      set pair [list $first $second {*}$face]
      set options [move_options $pair]
      if {[llength $options] == 0} {
        error "via_spacing: no legal move parts [describe $pair]"
      }
      set boxes [lmap option $options {lindex $option 5}]
      set box [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
        [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
      set before [marker_count $box]
      set text [describe $pair]
      set line [apply_move [lindex $options 0]]
      lappend applied [list $pair $options 0 $box $before $line $text]
    }
  }

  # Check the moves with the router's DRC
  # A move that adds a marker around it is undone and the next way is
  # tried, because a shifted jog can come within spacing of another net.
  while {[llength $applied]} {
    set counts [fresh_marker_counts [lmap move $applied {lindex $move 3}]]
    set retried 0
    set index 0
    foreach move $applied count $counts {
      lassign $move pair options choice box before line text
      if {$count > $before} {
        puts "via_spacing: undone, $count DRC markers against $before: $line"
        undo_move [lindex $options $choice]
        incr choice
        if {$choice >= [llength $options]} {
          error "via_spacing: every move that parts $text adds DRC markers"
        }
        set line [apply_move [lindex $options $choice]]
        lset applied $index [list $pair $options $choice $box $before $line $text]
        set retried 1
      } else {
        lset applied $index 5 "$line, DRC markers $before before and $count after"
      }
      incr index
    }
    if {!$retried} {
      break
    }
  }
  set moves [lmap move $applied {lindex $move 5}]

  # Check again
  # Only a moved net's new cuts and the cuts of the pairs found can form a
  # pair now, since every other cut stands where it did.
  set again {}
  foreach pair $pairs {
    lappend again {*}[lrange $pair 0 1]
  }
  if {!$check_only} {
    for {set id $first_new} {$id <= $cut_count} {incr id} {
      lappend again $id
    }
  }
  set left [find_pairs [lsort -integer -unique $again]]
  set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "via_spacing: %d pairs left after %d moves, %.1f s" [llength $left] [llength $moves] $elapsed]

  # Write the report
  set report [open $reports/via_spacing.rpt w]
  puts $report "Via cut pairs of different nets within the Magic merge gap"
  puts $report ""
  puts $report "Merge gap (um): [dict map {layer sizes} [set [namespace current]::layers] {dict get $sizes merge}]"
  puts $report "Cuts checked: $wire_count on wires, $special_count of special nets, $cell_count in cells"
  puts $report "Pairs found: $found"
  foreach line $lines {
    puts $report "  $line"
  }
  puts $report "Moves: [llength $moves]"
  foreach line $moves {
    puts $report "  $line"
  }
  puts $report "Pairs left: [llength $left]"
  foreach pair $left {
    puts $report "  [describe $pair]"
  }
  puts $report [format "Run time: %.1f s" $elapsed]
  close $report

  if {[llength $left]} {
    error "via_spacing: [llength $left] pairs left, first [describe [lindex $left 0]]"
  }
  odb::delete_dbWireDecoder $decoder
} ::via_spacing} $block $reports
