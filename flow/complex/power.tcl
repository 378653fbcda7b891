# ------------------------------------------------------------------
# power.tcl   Power grid of the complex and its bump list
# ------------------------------------------------------------------
set build $::env(COMPLEX_BUILD)
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# The south tile row starts at the lowest tile's y.
set south_y [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "router_tile"} { set south_y [expr {min($south_y, [[$inst getBBox] yMin])}] }
}

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------
# The 45 um bump array is centred across the outline, VDD where the column
# and row numbers add up to an even number. Its first row stands as low as
# the pads allow, because the south strip draws most of the complex's
# current: centred, the rows stood at 24 and 69 um, and the strip's east
# end, past the first row's last VDD bump, was the worst node of VDD.
set bump_pitch   45.0
set pad          16.0
set columns      [expr {int($die_width / $bump_pitch)}]
set rows         [expr {int($die_height / $bump_pitch)}]
set bump_x0      [expr {($die_width  - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0      [expr {$pad / 2 + 0.5}]

# Each bump column has a VDD band under the west half of its pads and a VSS
# band under the east half, so every pad lands on its own net. The bands
# are about 20 um wide, because M9 carried a quarter of the drop at 6 um.
# The deck allows M9 at most 2 um wide (M9.W.5: the second build's 20 um
# straps broke it 26 times), so each band is five straps of 2 um at a 4.2
# um pitch, and the two bands' inner straps stand 3 um apart. pdngen
# dropped every other strap wherever straps of one net stood 2 um apart or
# less (trial grids of 1.8 um straps: a 3.8 um pitch lost a third of them,
# 4.0 um kept all), and it wants the bump pitch to hold two strap pairs.
# Each bump feeds the two straps of its band under its pad.
set m9_width     20.0
set m9_gap       3.0
set m9_strap     2.0
set m9_step      4.2
set m9_straps    [expr {int(($m9_width - $m9_strap) / $m9_step) + 1}]
# strap centres of the VDD band, from the bump column's centre line, the
# innermost first
set m9_centres   {}
for {set i 0} {$i < $m9_straps} {incr i} {
  lappend m9_centres [expr {-($m9_gap / 2 + $m9_strap / 2 + $i * $m9_step)}]
}
# a VSS strap mirrors a VDD strap about the centre line
set m9_twin      [expr {-[lindex $m9_centres 0] - [lindex $m9_centres end]}]
# the two VDD straps nearest the centre line lie under the pad's west half
set m9_feeds     [lmap c [lrange $m9_centres 0 1] { expr {-$c} }]

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.5

# Each column gets 13 M7 pairs at a 10.8 um pitch, symmetric about its
# tiles' centre line, and running the full core height so that the north
# tiles' buses keep one set of free tracks from the spine to the south
# edge. The tile's own drop analysis is fed where these VDD straps cross
# its M6 straps, so the VDD strap of a mirrored column is the east one of
# each pair, which puts it at the same x in the tile's own frame.
set m7_width     0.544
set m7_gap       0.256
set m7_pitch     10.8
set m7_pairs     13
set m7_feeds     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "router_tile"} continue
  set box [$inst getBBox]
  if {[$box yMin] != $south_y} continue
  set tile_x   [expr {[$box xMin] / double($dbu)}]
  set middle   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set first    [expr {$middle - ($m7_pairs - 1) / 2 * $m7_pitch - $m7_width / 2 - $m7_gap / 2}]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  # The offset places the centre line of the first strap.
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
    -offset [format %.3f $first] -number_of_straps $m7_pairs \
    -starts_with [expr {$mirrored ? "GROUND" : "POWER"}]
  set feeds {}
  for {set pair 0} {$pair < $m7_pairs} {incr pair} {
    set vdd [expr {$first + $pair * $m7_pitch + ($mirrored ? $m7_width + $m7_gap : 0)}]
    lappend feeds [format %.3f [expr {$mirrored ? 2 * $middle - $vdd - $tile_x : $vdd - $tile_x}]]
  }
  lappend m7_feeds [list [$inst getName] [$inst getOrient] $feeds]
}
# M8 straps stand at the layer's 2 um maximum width and 1 um spacing.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0   -offset 2.0 -snap_to_grid
# Each call lays one VDD strap and its VSS twin in every bump column. The
# offset places a strap's centre line (up to e92a99e it was taken for the
# west edge, which put the 20 um straps 10 um west of their bumps, so that
# the VDD feed points of bump_sources.toml lay on VSS straps).
foreach centre $m9_centres {
  add_pdn_stripe -grid core -layer M9 -width $m9_strap -spacing [expr {$m9_twin - $m9_strap}] \
    -pitch $bump_pitch -offset [format %.3f [expr {$bump_x0 + $centre}]] -starts_with POWER -snap_to_grid
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------
# The core straps keep a halo from each tile, or an M6 strap runs right
# over the north tiles' edge, where the z_near via stacks must land. The
# halo is half a row short of the rows' 1.08 um: at 1.08 the M5 straps
# ended on the VDD rail along the top of the strip's last row, got no via
# there and were trimmed back to the M6 strap below, which left that rail
# and the 142 cells on it unconnected (PSM-0069 on the placed database of
# 721ebcf, and in the final stage of its route). At 0.945 um both nets
# pass check_power_grid on the same placement.
define_pdn_grid -macro -name tile -cells router_tile -grid_over_boundary -halo {0.945 0.945 0.945 0.945}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------
# Queue macros
# ------------------------------------------------------------------
# The macros stand upright, so their M4 rails run east to west. M5 pairs
# over each macro pick them up, and M6 straps join them to M7 pairs of the
# macro's own, which reach the M8 straps. The core M7 pairs pass beside the
# upright macros, not over them. Sign-off counts each macro at its
# Liberty's power under the virus workload (5.56 mW), and with two M5
# pairs, M6 straps 8.64 um apart and two M7 pairs the macros were the
# complex's worst nodes, 6 mV below the M8 straps above them. The straps
# now stand twice as dense, M5 also wider, and M7 fills the macro with
# four pairs. The strip's east-west buses cross the macros on M6, and 548
# nets of the sixth build also on M7, so both layers keep free tracks
# between the pairs.
define_pdn_grid -macro -name queue -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid queue -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.8
add_pdn_stripe -grid queue -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid queue -layer M7 -width $m7_width -spacing $m7_gap -pitch 2.16 -offset 1.0 -number_of_straps 4
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid queue -layers {M7 M8}

# The tile's abstract leaves M4 to M6 free in a band along its edges,
# less the tile's own metal there, which the global route stage adds to
# the master (abstract.tcl). pdngen cuts the core's straps only round a
# tile's obstructions, so it ran M5 and M6 straps through the bands over
# the tile's own metal: on the seventh build a VDD strap on M5 at x 628.0
# um crossed the east bands of tile[3] and tile[4] from the south edge to
# the north, and sign-off's lvs found VDD shorted to VSS. The grid is
# therefore built with M4 to M6 obstructed over every whole tile, and the
# obstructions are taken off after it.
set tile_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "router_tile"} continue
  set box [$inst getBBox]
  foreach layer_name {M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend tile_obstructions [odb::dbObstruction_create $block $layer \
                                 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $tile_obstructions] != 24} {
  error "power: [llength $tile_obstructions] tile obstructions made, 24 expected"
}

pdngen

foreach obstruction $tile_obstructions { odb::dbObstruction_destroy $obstruction }
if {[llength [$block getObstructions]]} {
  error "power: [llength [$block getObstructions]] obstructions left after the grid"
}

# VDD strap centres over every tile in the tile's own frame
foreach entry $m7_feeds {
  lassign $entry name orient feeds
  puts [format "M7 VDD over %-20s %-2s %s" $name $orient $feeds]
}

# ------------------------------------------------------------------
# Bump list
# ------------------------------------------------------------------
# Each bump feeds its net's two M9 straps under its pad at five points each.
set out [open $build/bump_sources.toml w]
puts $out "# Generated by flow/complex/power.tcl: M9 feed points under each bump pad"
set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x   [expr {$bump_x0 + $column * $bump_pitch}]
    set y   [expr {$bump_y0 + $row * $bump_pitch}]
    foreach feed $m9_feeds {
      set feed_x [expr {$net eq "VDD" ? $x - $feed : $x + $feed}]
      for {set step -2} {$step <= 2} {incr step} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $feed_x [expr {$y + $step * $pad / 5}]]
      }
    }
  }
}
foreach net {VDD VSS} {
  puts $out "sources.$net = \[\n  [join $points($net) ",\n  "]\n\]"
}
close $out
puts [format "bumps %d x %d at %.1f um, first at %.3f %.3f" $columns $rows $bump_pitch $bump_x0 $bump_y0]

write_db $build/2_2_power.odb
