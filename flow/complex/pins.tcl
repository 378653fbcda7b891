# ------------------------------------------------------------------
# pins.tcl   Edge pins of the complex
# ------------------------------------------------------------------
set build $::env(COMPLEX_BUILD)
read_db $build/2_2_power.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Pins go after the grid so that they can be kept off its straps.
set depth        [expr {round(0.2 * $dbu)}]
set clearance    [expr {round(0.064 * $dbu)}]
set reserve      [expr {round(1.6 * $dbu)}]
# The M7 straps stop short of the die edge, so the band searched for straps
# reaches 2 um in, or a pin could stand under a strap and have no way out.
set reach        [expr {round(2.0 * $dbu)}]

# Free track positions of a layer along an edge band, off the supply straps.
proc free_tracks {layer axis lo hi band} {
  global block tech clearance
  set tech_layer [$tech findLayer $layer]
  set width      [$tech_layer getWidth]
  set blocked    {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
        if {[$box xMax] < [$band xMin] || [$box xMin] > [$band xMax] ||
            [$box yMax] < [$band yMin] || [$box yMin] > [$band yMax]} continue
        if {$axis eq "X"} {
          lappend blocked [list [expr {[$box xMin] - $clearance - $width}] [expr {[$box xMax] + $clearance + $width}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance - $width}] [expr {[$box yMax] + $clearance + $width}]]
        }
      }
    }
  }
  set free {}
  foreach track [[$block findTrackGrid $tech_layer] getGrid$axis] {
    if {$track < $lo || $track > $hi} continue
    set ok 1
    foreach range $blocked {
      if {$track > [lindex $range 0] && $track < [lindex $range 1]} { set ok 0; break }
    }
    if {$ok} { lappend free $track }
  }
  return $free
}

# Pins in the given order, each on the next free track of its own layer at or
# past its target, so that the order holds across layers. Without targets
# the pins are spread evenly, ending one M7 strap pair short of the span,
# which leaves room for the pins that a strap at the far end pushes along.
proc spread_pins {pins layers lo hi edge {targets {}}} {
  global block tech depth die reserve reach
  set band [odb::Rect]
  if {$edge eq "south"} {
    $band init $lo [$die yMin] $hi [expr {[$die yMin] + $reach}]
    set axis X
  } elseif {$edge eq "north"} {
    $band init $lo [expr {[$die yMax] - $reach}] $hi [$die yMax]
    set axis X
  } else {
    $band init [$die xMin] $lo [expr {[$die xMin] + $reach}] $hi
    set axis Y
  }
  foreach layer [lsort -unique $layers] { set free($layer) [free_tracks $layer $axis $lo $hi $band] }
  set count [llength $pins]
  set step  [expr {($hi - $lo - $reserve) / double($count)}]
  set last  [expr {$lo - 1}]
  for {set i 0} {$i < $count} {incr i} {
    set layer  [lindex $layers $i]
    set target [expr {[llength $targets] ? [lindex $targets $i] : $lo + $i * $step}]
    set target [expr {max($target, $last + 1)}]
    set spot ""
    while {[llength $free($layer)]} {
      set free($layer) [lassign $free($layer) track]
      if {$track >= $target} { set spot $track; break }
    }
    if {$spot eq ""} { error "no free $layer track for [lindex $pins $i] on the $edge edge" }
    set last $spot

    set width [[$tech findLayer $layer] getWidth]
    set bterm [$block findBTerm [lindex $pins $i]]
    set bpin  [odb::dbBPin_create $bterm]
    if {$edge eq "south"} {
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$spot - $width / 2}] [$die yMin] \
        [expr {$spot + $width / 2}] [expr {[$die yMin] + $depth}]
    } elseif {$edge eq "north"} {
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$spot - $width / 2}] [expr {[$die yMax] - $depth}] \
        [expr {$spot + $width / 2}] [$die yMax]
    } else {
      odb::dbBox_create $bpin [$tech findLayer $layer] [$die xMin] [expr {$spot - $width / 2}] \
        [expr {[$die xMin] + $depth}] [expr {$spot + $width / 2}]
    }
    $bpin setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------
# Tiles by column
# ------------------------------------------------------------------
set tile_of {}
for {set t 0} {$t < 8} {incr t} {
  foreach iterm [[[$block findBTerm "link_${t}_x_in_word\[0\]"] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "router_tile"} { dict set tile_of $t [$iterm getInst] }
  }
}

# A tile's scan chains have ports of their own on the tile row's outer
# edge, at the x of the tile's scan pins: the south row's on the south edge
# and the north row's on the north edge, reached on M7 over the tile. From
# the west edge, the chains of the east tiles missed the 40% port budget of
# the core clock by about 170 ps.
set tile_scan {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "router_tile"} continue
    dict for {t tile} $tile_of {
      if {$tile eq $inst} { dict set tile_scan [$bterm getName] [list $t [[$iterm getMTerm] getName]] }
    }
  }
}
if {[dict size $tile_scan] != 144} { error "[dict size $tile_scan] of 144 tile scan ports found" }

# The top's own core_clk chains are stitched in four slices of the die, west
# to east, so each chain's ports stand on the south edge at the ends of its
# slice, next to its first and last flops.
set top_scan {}
set die_width [expr {[$die xMax] - [$die xMin]}]
foreach chain {72 73 74 75} {
  set slice [expr {$chain - 72}]
  dict set top_scan "scan_in\[$chain\]"  [expr {[$die xMin] + $die_width * $slice / 4 + round(8.0 * $dbu)}]
  dict set top_scan "scan_out\[$chain\]" [expr {[$die xMin] + $die_width * ($slice + 1) / 4 - round(8.0 * $dbu)}]
}

# ------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------
# Each column's far links and local ports stand at the x of the tile pins
# they belong to, south tile before north tile at each position, so the two
# buses interleave bit by bit and mirror with the tiles. The south tile's
# pins are on M5 under its own pins; the north tile's are on M7, the layer on
# which its buses cross the spine and the south tile. Every bus then runs
# straight down, since the strip and the spine have too few horizontal
# tracks to fan 1,536 wires a column out over the column's width.
set half_gap [expr {round(1.0 * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
  set keyed {}
  foreach t [list $column [expr {7 - $column}]] {
    set tile [dict get $tile_of $t]
    set row  [expr {$t < 4 ? 0 : 1}]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regsub "^link_${t}_(\[xyz\])_" $name {\1_far_} tile_pin] == 0 &&
          [regsub "^ni_${t}_" $name {} tile_pin] == 0} continue
      set iterm [$tile findITerm $tile_pin]
      if {$iterm eq "NULL"} { error "[$tile getName] has no pin $tile_pin for port $name" }
      set box [$iterm getBBox]
      lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] $row $name]
    }
  }
  dict for {name entry} $tile_scan {
    lassign $entry t tile_pin
    if {$t != $column} continue
    set box [[[dict get $tile_of $t] findITerm $tile_pin] getBBox]
    lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] 0 $name]
  }
  set span [[dict get $tile_of $column] getBBox]
  dict for {name x} $top_scan {
    if {$x >= [$span xMin] - round(6.0 * $dbu) && $x < [$span xMax] + round(6.0 * $dbu)} {
      lappend keyed [list $x 0 $name]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set names   {}
  set layers  {}
  set targets {}
  foreach entry $keyed {
    lappend names   [lindex $entry 2]
    lappend layers  [expr {[lindex $entry 1] ? "M7" : "M5"}]
    lappend targets [lindex $entry 0]
  }

  set box [[dict get $tile_of $column] getBBox]
  set gap [expr {round(12.0 * $dbu) / 2 - $half_gap}]
  spread_pins $names $layers [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}] south $targets
  puts [format "column %d  %4d pins  %.3f to %.3f um" $column [llength $names] \
    [expr {([$box xMin] - $gap) / double($dbu)}] [expr {([$box xMax] + $gap) / double($dbu)}]]
}

# core_clk in the middle channel, between the spans of columns 1 and 2
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
spread_pins core_clk M7 [expr {$middle - $half_gap}] [expr {$middle + $half_gap}] south

# ------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------
for {set t 4} {$t < 8} {incr t} {
  set keyed {}
  dict for {name entry} $tile_scan {
    lassign $entry tile_index tile_pin
    if {$tile_index != $t} continue
    set box [[[dict get $tile_of $t] findITerm $tile_pin] getBBox]
    lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set box   [[dict get $tile_of $t] getBBox]
  spread_pins [lmap entry $keyed {lindex $entry 1}] [lrepeat [llength $keyed] M7] \
    [$box xMin] [$box xMax] north [lmap entry $keyed {lindex $entry 0}]
  puts [format "north %4d pins over tile %d" [llength $keyed] $t]
}

# ------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------
# Ring, resets, scan enable and the ring_clk chain lie between the strip and
# the spine, the ring master at the bottom.
proc bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}
set west {}
foreach pattern {ring_cmd_valid ring_cmd_ready ring_cmd_write ring_cmd_target* ring_cmd_addr*
                 ring_cmd_wdata* ring_rsp_valid ring_rsp_rdata* ring_clk ring_rst_n core_rst_n scan_en} {
  set west [concat $west [bits $pattern]]
}
for {set chain 0} {$chain < 77} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {![dict exists $tile_scan $name] && ![dict exists $top_scan $name]} { lappend west $name }
  }
}
set top [[[dict get $tile_of 7] getBBox] yMin]
spread_pins $west [lrepeat [llength $west] M4] [$die yMin] $top west
puts [format "west  %4d pins" [llength $west]]

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]" }

write_db $build/2_3_pins.odb
