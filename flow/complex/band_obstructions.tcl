# ------------------------------------------------------------------
# band_obstructions.tcl   M5 kept out of the tiles' east and west bands
# ------------------------------------------------------------------
# The tile's abstract leaves M4 to M6 free in a band along every edge,
# less the tile's own metal there (abstract.tcl). Along the east and west
# edges the pins are on M4 and are reached from the side, so M5 there
# serves only as a channel, over the tile's own wires. Left open, it drew
# the y links' buses down the bands and left the margins beside them
# empty: at tile[4]'s north-east corner, where its y_near words leave, the
# detailed route kept 27 markers through 32 rounds (seventh build, flow
# of 5c2b797), and the global route put 14,147 um of M5 guides in the
# east and west bands. The global route stage therefore obstructs M5 over
# those bands, short of the north and south bands, in which the pins are
# on M5; the obstructions stay through the ECO routes, and the finish
# stage takes them off. The band's width is read from the header of the
# band file that abstract.tcl writes.

# band_boxes BLOCK   the boxes (database units) of every router tile's
# east and west bands, short of its north and south bands; the band width
# is read from the header of the band file
proc band_boxes {block} {
  set file $::env(COMPLEX_VIEWS)/router_tile_band.txt
  set in [open $file r]
  gets $in header
  close $in
  if {![regexp {within (\S+) um of its edges} $header -> band]} {
    error "band obstructions: no band width in the header of $file"
  }
  set width [expr {round($band * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "router_tile"} continue
    set box [$inst getBBox]
    foreach x0 [list [$box xMin] [expr {[$box xMax] - $width}]] {
      lappend boxes [list $x0 [expr {[$box yMin] + $width}] [expr {$x0 + $width}] [expr {[$box yMax] - $width}]]
    }
  }
  if {[llength $boxes] != 16} { error "band obstructions: [llength $boxes] bands found, 16 expected" }
  return $boxes
}

# add_band_obstructions BLOCK LAYER   returns the obstructions made
proc add_band_obstructions {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} { error "band obstructions: no layer $layer_name" }
  set made {}
  foreach box [band_boxes $block] {
    lappend made [odb::dbObstruction_create $block $layer {*}$box]
  }
  return $made
}

# remove_band_obstructions BLOCK LAYER   takes off each obstruction on
# LAYER that lies on a tile's east or west band, and fails unless 16 go
proc remove_band_obstructions {block layer_name} {
  set wanted [band_boxes $block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $wanted} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != 16} { error "band obstructions: $removed taken off, 16 expected" }
  return $removed
}
