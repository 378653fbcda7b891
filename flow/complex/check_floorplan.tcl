# ------------------------------------------------------------------
# check_floorplan.tcl   Floorplan rules of the placed complex
# ------------------------------------------------------------------
read_db $::env(COMPLEX_CHECKED)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# Limits of the plan, in um
set channel_max  12.0
set halo         1.08
set strip_limit  70.0
set snap         0.001

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
set ratio [expr {[$die dx] / double([$die dy])}]
verdict outline [expr {$ratio >= 3.5 && $ratio <= 4.5}] \
  [format "%.3f x %.3f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]

# ------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------
# Tile t is found by its far x link, and must stand in row t / 4 and in
# column t (south) or 7 - t (north), R0 in even columns and MY in odd ones.
# After placement a port buffer may stand between the port and the tile.
proc tile_behind {net depth} {
  if {$net eq "NULL" || $depth > 3} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "router_tile"} { return $inst }
    if {[string match BUF* $master] && [$iterm isInputSignal]} {
      set found [tile_behind [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  set tile [tile_behind [[$block findBTerm "link_${t}_x_in_word\[0\]"] getNet] 0]
  if {$tile ne ""} { dict set tiles $t $tile }
}
set columns [lsort -integer -unique [lmap {t tile} $tiles {expr {[[$tile getBBox] xMin]}}]]
set rows    [lsort -integer -unique [lmap {t tile} $tiles {expr {[[$tile getBBox] yMin]}}]]
set wrong {}
dict for {t tile} $tiles {
  set column [lsearch $columns [[$tile getBBox] xMin]]
  set row    [lsearch $rows [[$tile getBBox] yMin]]
  set orient [expr {$column % 2 ? "MY" : "R0"}]
  if {$row != $t / 4 || $column != ($t < 4 ? $t : 7 - $t) || [$tile getOrient] ne $orient} {
    lappend wrong "$t:[$tile getOrient]@$column,$row"
  }
}
verdict tile_places [expr {[dict size $tiles] == 8 && [llength $columns] == 4 && [llength $rows] == 2 && ![llength $wrong]}] \
  "[dict size $tiles] tiles, [llength $columns] columns, [llength $rows] rows $wrong"

set widest 0.0
foreach row $rows {
  set edges {}
  dict for {t tile} $tiles {
    if {[[$tile getBBox] yMin] == $row} { lappend edges [list [[$tile getBBox] xMin] [[$tile getBBox] xMax]] }
  }
  set edges [lsort -integer -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set widest [expr {max($widest, [um [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]])}]
  }
}
verdict tile_channels [expr {$widest <= $channel_max + $snap}] [format "widest %.3f um" $widest]

# ------------------------------------------------------------------
# Queue macros
# ------------------------------------------------------------------
# Every macro stands upright in the strip, in pairs back to back with their
# pin edges facing out: an MY macro with its pins on its east edge and an R0
# macro with its pins on its west edge just west and east of it.
set strip_top [expr {[llength $rows] ? [lindex $rows 0] : [$die yMax]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend macros $inst }
}
set wrong {}
foreach macro $macros {
  set box  [$macro getBBox]
  set pins [odb::Rect]
  set first 1
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$first} { $pins init [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]; set first 0 }
    $pins merge $pin
  }
  switch [$macro getOrient] {
    MY      { set ok [expr {[$pins xMin] >= [$box xMax] - 100}]; set facing R0; set side -1 }
    R0      { set ok [expr {[$pins xMax] <= [$box xMin] + 100}]; set facing MY; set side 1 }
    default { set ok 0; set facing ""; set side 0 }
  }
  set partner 0
  foreach other $macros {
    if {[$other getOrient] ne $facing} continue
    set gap [expr {$side > 0 ? [[$other getBBox] xMin] - [$box xMax] : [$box xMin] - [[$other getBBox] xMax]}]
    if {$gap > 0 && $gap < 10 * [$block getDbUnitsPerMicron]} { set partner 1 }
  }
  if {!$partner || [$box yMax] > $strip_top} { set ok 0 }
  if {!$ok} { lappend wrong "[$macro getName]:[$macro getOrient]" }
}
verdict queue_macros [expr {[llength $macros] == 16 && ![llength $wrong]}] "[llength $macros] macros $wrong"

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------
# No row within the halo of a block, and on a legalized database no cell
# either. A database counts as legalized when every cell stands on a row.
set blocks [concat [dict values $tiles] $macros]
set halo_dbu [expr {round($halo * $dbu) - 1}]
proc near_block {box} {
  foreach other $::blocks {
    set keep [$other getBBox]
    if {[$box xMax] > [$keep xMin] - $::halo_dbu && [$box xMin] < [$keep xMax] + $::halo_dbu &&
        [$box yMax] > [$keep yMin] - $::halo_dbu && [$box yMin] < [$keep yMax] + $::halo_dbu} { return 1 }
  }
  return 0
}
set row_y {}
set near_rows 0
foreach row [$block getRows] {
  dict set row_y [[$row getBBox] yMin] 1
  if {[near_block [$row getBBox]]} { incr near_rows }
}
# The north margin holds only taps and the repeaters of the north row's
# long y link.
set north_top [lindex [lsort -integer [lmap {t tile} $tiles {expr {[[$tile getBBox] yMax]}}]] end]
set legal 1
set intruders 0
set margin_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $north_top && ![regexp {^(TAPCELL|BUF|INV|HB)} [[$inst getMaster] getName]]} { incr margin_cells }
  if {![dict exists $row_y [$box yMin]]} { set legal 0 }
  if {[near_block $box]} { incr intruders }
}
if {!$legal} { set intruders 0 }
verdict block_halos [expr {$near_rows == 0 && $intruders == 0}] \
  "$near_rows rows and [expr {$legal ? $intruders : "(not legalized)"}] cells within $halo um of a tile or macro"

verdict north_margin [expr {$margin_cells == 0 && [$core yMax] > $north_top}] \
  [format "%d cells other than taps and repeaters in the %.3f um above the north tiles" $margin_cells [um [expr {[$core yMax] - $north_top}]]]

# ------------------------------------------------------------------
# Pin sides and order
# ------------------------------------------------------------------
set misplaced {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { lappend misplaced $name; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set tile "NULL"
  if {[regexp {^scan_(in|out)\[} $name]} {
    set net [$bterm getNet]
    for {set step 0} {$step < 3 && $net ne "NULL" && $tile eq "NULL"} {incr step} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "router_tile"} { set tile $inst }
        if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal] != [string match scan_in* $name]} continue
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm [expr {[string match scan_in* $name] ? "Y" : "A"}]] getNet]
        }
      }
      set net $next
    }
  }
  if {[regexp {^(link|ni)_} $name]} {
    set ok [expr {[$box yMin] == [$die yMin] && $layer in {M5 M7}}]
  } elseif {$tile ne "NULL"} {
    # a tile's scan port stands on its row's outer edge, over the tile
    set tile_box [$tile getBBox]
    set south [expr {[$tile_box yMin] == [lindex $rows 0]}]
    set ok [expr {($south ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]) &&
                  [$box xMin] >= [$tile_box xMin] - 6 * $dbu && [$box xMax] <= [$tile_box xMax] + 6 * $dbu}]
  } elseif {[regexp {^scan_(in|out)\[} $name]} {
    # the top's own chains end on the west or the south edge
    set ok [expr {[$box xMin] == [$die xMin] || [$box yMin] == [$die yMin]}]
  } elseif {$name eq "core_clk"} {
    set ok [expr {[$box yMin] == [$die yMin] && abs([$box xMin] - $middle) < $dbu}]
  } else {
    set ok [expr {[$box xMin] == [$die xMin]}]
  }
  if {!$ok} { lappend misplaced $name }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] off their edge [lrange $misplaced 0 4]"

# Within a column the ports follow the x of the tile pins they belong to,
# south tile first, on M5 for the south tile and M7 for the north tile.
set disorder 0
for {set column 0} {$column < 4} {incr column} {
  set keyed {}
  foreach t [list $column [expr {7 - $column}]] {
    set tile [dict get $tiles $t]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regsub "^link_${t}_(\[xyz\])_" $name {\1_far_} tile_pin] == 0 &&
          [regsub "^ni_${t}_" $name {} tile_pin] == 0} continue
      set pin [[$tile findITerm $tile_pin] getBBox]
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {$layer ne [expr {$t < 4 ? "M5" : "M7"}]} { incr disorder }
      lappend keyed [list [expr {[$pin xMin] + [$pin xMax]}] [expr {$t < 4 ? 0 : 1}] [expr {[$box xMin] + [$box xMax]}]]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set last -1
  foreach entry $keyed {
    if {[lindex $entry 2] <= $last} { incr disorder }
    set last [lindex $entry 2]
  }
}
verdict pin_order [expr {$disorder == 0}] "$disorder pins out of the interleaved column order"

# ------------------------------------------------------------------
# Strip utilization
# ------------------------------------------------------------------
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} { incr row_area [expr {[$box dx] * [$box dy]}] }
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[[$inst getBBox] yMax] <= $strip_top} { incr cell_area [expr {[$master getWidth] * [$master getHeight]}] }
}
set utilization [expr {100.0 * $cell_area / max(1, $row_area)}]
verdict strip_utilization [expr {$utilization <= $strip_limit}] [format "%.1f%% of the strip rows (limit %.0f%%)" $utilization $strip_limit]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
# Signals stay on M1 to M7, M8 and M9 carry only the grid, and the tile
# abstract covers M1 to M6.
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { incr high; break }
  }
}
set grid_layers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend grid_layers [[$box getTechLayer] getName] }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
set covered {}
set tile_master [[ord::get_db] findMaster router_tile]
foreach obstruction [$tile_master getObstructions] {
  if {[$obstruction getTechLayer] ne "NULL"} { lappend covered [[$obstruction getTechLayer] getName] }
}
set missing [lmap layer {M1 M2 M3 M4 M5 M6} {expr {$layer in $covered ? [continue] : $layer}}]
verdict routing_layers [expr {$high == 0 && "M8" in $grid_layers && "M9" in $grid_layers && ![llength $missing]}] \
  "$high signal shapes above M7, grid on $grid_layers, tile abstract open on {$missing}"

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
verdict supplies [expr {$open_supplies == 0}] "$open_supplies supply pins unconnected"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
