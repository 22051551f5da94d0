# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

# Row spans by row bottom, and the rows' bounding box, in database units
proc row_spans {} {
  set spans [dict create]
  set xs {}
  set ys {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set extent [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  return [list $spans $extent]
}

# Macros with their halos, and placement blockages
proc blocked_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# A box fits where rows cover it from end to end and nothing blocks it.
proc box_fits {x0 y0 x1 y1 spans blocked row_height} {
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    if {![dict exists $spans $y]} {
      return 0
    }
    set covered 0
    foreach span [dict get $spans $y] {
      if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Regions of a coarse grid over the rows, each named by its column and row
# from the south-west and by the macros that it holds
proc region_boxes {extent columns rows} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  lassign $extent x0 y0 x1 y1
  set regions {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set rx0 [expr {$x0 + $column * ($x1 - $x0) / $columns}]
      set rx1 [expr {$x0 + ($column + 1) * ($x1 - $x0) / $columns}]
      set ry0 [expr {$y0 + $row * ($y1 - $y0) / $rows}]
      set ry1 [expr {$y0 + ($row + 1) * ($y1 - $y0) / $rows}]
      set name "$column,$row"
      set holds {}
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < $rx1 && $rx0 < [$box xMax] && [$box yMin] < $ry1 && $ry0 < [$box yMax]} {
          set owner [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
          if {$owner ni $holds} {
            lappend holds $owner
          }
        }
      }
      if {[llength $holds]} {
        append name " [join $holds { }]"
      }
      lappend regions [list $name $rx0 $ry0 $rx1 $ry1]
    }
  }
  return $regions
}

proc region_of {x y regions} {
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return outside
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Clusters of the mix in spare_cluster go on a regular grid over the free
# rows, as many as spare_share of the standard cells asks for. Inputs are
# tied low, outputs stay open, and the gates, ties and tie nets are kept
# from repair. Spare flops stay free of dont_touch, because the tree
# builder stops on such a flop (ODB-0370). Their clock pins are tied low,
# so the builder never sees them.
proc insert_spare_cells {} {
  global spare_share spare_cluster spare_tie spare_rows tap_cell spare_origins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Cluster count
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tap_cell} {
      incr cells
    }
  }
  set members [list [$db findMaster $spare_tie]]
  foreach {name count} $spare_cluster {
    for {set i 0} {$i < $count} {incr i} {
      lappend members [$db findMaster $name]
    }
  }
  set cluster_cells [expr {[llength $members] - 1}]
  set wanted [expr {max(1, round($spare_share * $cells / $cluster_cells))}]

  # Cluster layout, widest cells first, each into the shortest row
  set widths [lrepeat $spare_rows 0]
  set layout {}
  set by_width [lsort -integer -decreasing -index 0 [lmap master $members {list [$master getWidth] $master}]]
  foreach entry $by_width {
    lassign $entry width master
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lappend layout [list $master [lindex $widths $row] [expr {$row * $row_height}]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  set cluster_width [tcl::mathfunc::max {*}$widths]
  set cluster_height [expr {$spare_rows * $row_height}]

  # Of the grids with near-square cells, the one with the number of free
  # points nearest to the count is taken, and of those the squarest.
  lassign [row_spans] spans extent
  lassign $extent x0 y0 x1 y1
  set blocked [blocked_boxes]
  set points {}
  for {set columns 1} {$columns <= 4 * $wanted} {incr columns} {
    for {set rows 1} {$columns * $rows <= 4 * $wanted} {incr rows} {
      set aspect [expr {double($x1 - $x0) / $columns / (double($y1 - $y0) / $rows)}]
      if {$aspect < 0.67 || $aspect > 1.5} {
        continue
      }
      set found {}
      for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
          set x [expr {($column + 0.5) * ($x1 - $x0) / $columns - $cluster_width / 2}]
          set y [expr {($row + 0.5) * ($y1 - $y0) / $rows - $cluster_height / 2}]
          set x [expr {$x0 + round(double($x) / $site_width) * $site_width}]
          set y [expr {$y0 + round(double($y) / $row_height) * $row_height}]
          set x_end [expr {$x + $cluster_width}]
          set y_end [expr {$y + $cluster_height}]
          if {[box_fits $x $y $x_end $y_end $spans $blocked $row_height]} {
            lappend found [list $x $y]
          }
        }
      }
      set miss [expr {abs([llength $found] - $wanted)}]
      set skew [expr {abs(log($aspect))}]
      set better [expr {![llength $points] || $miss < $best_miss || ($miss == $best_miss && $skew < $best_skew)}]
      if {[llength $found] && $better} {
        set points $found
        set grid [list $columns $rows]
        set best_miss $miss
        set best_skew $skew
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 60 "No grid holds $wanted spare clusters"
  }
  lassign $grid columns rows
  utl::report [format "Spare grid: %d clusters of %d cells and a tie, %d x %d points, pitch %.1f x %.1f um" \
    [llength $points] $cluster_cells $columns $rows \
    [expr {double($x1 - $x0) / $columns / $dbu}] [expr {double($y1 - $y0) / $rows / $dbu}]]

  # Cells and ties
  set kept_cells {}
  set kept_nets {}
  set spare_origins [dict create]
  set cluster 0
  foreach point $points {
    lassign $point x y
    set net [odb::dbNet_create $block spare_${cluster}_tie]
    lappend kept_nets [$net getName]
    set index 0
    foreach entry $layout {
      lassign $entry master x_offset y_offset
      regexp {^[^_]+} [$master getName] short
      set inst [odb::dbInst_create $block $master spare_${cluster}_${short}_$index]
      set inst_x [expr {$x + $x_offset}]
      set inst_y [expr {$y + $y_offset}]
      $inst setOrient [lindex [dict get $spans $inst_y] 0 2]
      $inst setLocation $inst_x $inst_y
      $inst setPlacementStatus PLACED
      dict set spare_origins [$inst getName] [list $inst_x $inst_y]
      foreach iterm [$inst getITerms] {
        set tie_output [expr {[$iterm isOutputSignal] && [$master getName] eq $spare_tie}]
        if {[$iterm isInputSignal] || $tie_output} {
          $iterm connect $net
        }
      }
      if {![string match DFF* [$master getName]]} {
        lappend kept_cells [$inst getName]
      }
      incr index
    }
    incr cluster
  }

  # Supplies first, since a dont_touch cell takes no new connection
  global_connect
  set_dont_touch [get_cells $kept_cells]
  set_dont_touch [get_nets $kept_nets]
  report_spare_counts
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Spares by name
proc spare_instances {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $spares] {lindex $entry 1}]
}

proc report_spare_counts {} {
  global spare_regions
  lassign [row_spans] spans extent
  set regions [region_boxes $extent {*}$spare_regions]
  set masters [dict create]
  set counts [dict create]
  foreach region $regions {
    dict set counts [lindex $region 0] 0
  }
  foreach inst [spare_instances] {
    dict incr masters [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    dict incr counts [region_of $x $y $regions]
  }
  foreach master [lsort [dict keys $masters]] {
    utl::report [format "Spare %-24s %4d" $master [dict get $masters $master]]
  }
  dict for {region count} $counts {
    utl::report [format "Spare region %-32s %4d" $region $count]
  }
}

# Every spare with its master, place and region, and how far the legalizer
# moved it from where it was inserted
proc write_spare_report {path} {
  global spare_regions spare_origins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [row_spans] spans extent
  set regions [region_boxes $extent {*}$spare_regions]
  set report [open $path w]
  puts $report [format "%-24s %-24s %9s %9s %7s  %s" Name Master "x (um)" "y (um)" Moved Region]
  set farthest 0.0
  set crossed 0
  foreach inst [spare_instances] {
    lassign [$inst getLocation] x y
    lassign [dict get $spare_origins [$inst getName]] origin_x origin_y
    set moved [expr {double(abs($x - $origin_x) + abs($y - $origin_y)) / $dbu}]
    set farthest [expr {max($farthest, $moved)}]
    set region [region_of $x $y $regions]
    if {$region ne [region_of $origin_x $origin_y $regions]} {
      incr crossed
    }
    puts $report [format "%-24s %-24s %9.3f %9.3f %7.3f  %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved $region]
  }
  close $report
  utl::report [format "Spares: %d in %s, moved up to %.3f um, %d into another region" \
    [llength [spare_instances]] [file tail $path] $farthest $crossed]
}
