# ------------------------------------------------------------------
# pins.tcl   Router tile pins by edge and bus order
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $::env(TILE_BUILD)/2_1_floorplan.odb

# Bits of one bus, lowest first
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pins of one edge, in order, on every step-th track from the middle
proc place_edge {edge layer names step {keepout {}}} {
  set tech       [ord::get_db_tech]
  set track_grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  if {$edge in {south north}} {
    set tracks [$track_grid getGridX]
    set length [expr {$die_x1 - $die_x0}]
  } else {
    set tracks [$track_grid getGridY]
    set length [expr {$die_y1 - $die_y0}]
  }
  set dbu   [$tech getDbUnitsPerMicron]
  set count [llength $names]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]

  # two tracks deep, above the 0.002 um2 minimum area of M4 and M5
  set depth 0.096
  # the span is widened by the tracks that fall in a keep-out
  set free {}
  foreach track $tracks {
    set along [expr {$track / double($dbu)}]
    set blocked 0
    foreach span $keepout {
      if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} { set blocked 1 }
    }
    lappend free [expr {!$blocked}]
  }
  set needed [expr {$step * ($count - 1) + 1}]
  set index  0
  set placed 0
  while {$index < [llength $tracks] && $placed < $needed} {
    incr placed [lindex $free $index]
    incr index
  }
  set first [expr {([llength $tracks] - $index) / 2}]

  foreach name $names {
    while {$first < [llength $tracks] && ![lindex $free $first]} { incr first }
    if {$first >= [llength $tracks]} { error "the $edge edge has no track left for $name" }
    set along [expr {[lindex $tracks $first] / double($dbu)}]
    switch $edge {
      south { set location [list $along [expr {$die_y0 + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $along [expr {$die_y1 - $depth / 2}]]; set size [list $width $depth] }
      west  { set location [list [expr {$die_x0 + $depth / 2}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {$die_x1 - $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr first $step
  }
}

# ------------------------------------------------------------------
# South edge, west to east
# ------------------------------------------------------------------
set south {}
foreach bus {
  ring_in_valid ring_in_write ring_in_hop* ring_in_addr* ring_in_data*
  ring_out_valid ring_out_write ring_out_hop* ring_out_addr* ring_out_data*
  ring_clk ring_rst_n scan_en scan_in* scan_out* core_rst_n
  x_far_in_word* x_far_in_valid x_far_in_down
  x_far_out_word* x_far_out_valid x_far_out_down
  y_far_in_word* y_far_in_valid y_far_in_down
  y_far_out_word* y_far_out_valid y_far_out_down
  core_clk
  inject_flit* inject_valid inject_ready
  eject_flit* eject_valid eject_ready
  z_far_in_word* z_far_in_valid z_far_in_down
  z_far_out_word* z_far_out_valid z_far_out_down
} {
  lappend south {*}[bus_bits $bus]
}

# 883 pins on M5 every second track (0.096 um) span 84.7 um of the
# 145 um edge, so the complex can lay the other row's bus between them.
place_edge south M5 $south 2

# ------------------------------------------------------------------
# Near links
# ------------------------------------------------------------------
# The 196 pins of one link take every fifth M4 track (0.24 um, 47 um
# of the 64 um side) and every twelfth M5 track on the north edge
# (0.576 um, 113 um), where the complex lifts each pin to M7 by a via
# stack.
# The complex lays a VDD and VSS pair of M7 straps (1.344 um) every
# 10.8 um over each tile, symmetric about the tile's centre line so that
# R0 and MY tiles see the same pattern. The z_near pins keep 0.25 um
# clear of each pair, so that every via stack lands on a free M7 track.
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set middle  [expr {($die_x0 + $die_x1) / 2.0}]
set m7_keepout {}
for {set pair -6} {$pair <= 6} {incr pair} {
  set center [expr {$middle + $pair * 10.8}]
  lappend m7_keepout [list [expr {$center - 0.922}] [expr {$center + 0.922}]]
}

#
# Tile t and tile 7 - t share a column and an orientation, and the z link
# joins the north edge of one to the north edge of the other. The z_near
# inputs and outputs are therefore interleaved bit by bit (in_word[0],
# out_word[0], in_word[1], ...), so that the output of one tile lies one
# pin step from the input that it drives on the other, and a z wire runs
# straight from the north margin to the spine with a jog of one pin step.
# The x_near and y_near edges face a mirrored neighbour and keep their
# inputs and outputs in two halves.
foreach {edge layer link step keepout order} [list \
  north M5 z_near 10 $m7_keepout interleaved \
  east  M4 x_near 5  {}          halves \
  west  M4 y_near 5  {}          halves \
] {
  set names {}
  if {$order eq "interleaved"} {
    foreach part {word* valid down} {
      foreach in [bus_bits ${link}_in_$part] out [bus_bits ${link}_out_$part] {
        if {$in eq "" || $out eq ""} { error "${link}_in_$part and ${link}_out_$part differ in width" }
        lappend names $in $out
      }
    }
  } else {
    foreach bus [list ${link}_in_word* ${link}_in_valid ${link}_in_down ${link}_out_word* ${link}_out_valid ${link}_out_down] {
      lappend names {*}[bus_bits $bus]
    }
  }
  place_edge $edge $layer $names $step $keepout
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} { error "$unplaced pins have no place" }

write_db $::env(TILE_BUILD)/2_2_pins.odb
