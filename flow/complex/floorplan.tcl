# ------------------------------------------------------------------
# floorplan.tcl   Outline, tiles and queue macros of the complex
# ------------------------------------------------------------------
set build $::env(COMPLEX_BUILD)
read_db $::env(COMPLEX_SYNTH_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------
set tile_master  [[ord::get_db] findMaster router_tile]
set queue_master [[ord::get_db] findMaster fakeregfile_128x64]
set tile_width   [um [$tile_master getWidth]]
set tile_height  [um [$tile_master getHeight]]
set queue_long   [um [$queue_master getHeight]]
set queue_short  [um [$queue_master getWidth]]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} { set site $found }
}
set site_width   [um [$site getWidth]]
set row_height   [um [$site getHeight]]

# Channel and spine widths of the plan. place_macro moves a tile up to one
# M5 track (0.048 um) east to put its pins on track, so the channels are
# planned one track short of their 12 um limit.
set channel      [expr {12.0 - 0.048}]
set end_channel  12.0
set spine        12.0

# The queue macros stand upright, so the strip is as tall as a macro. A
# rotated macro has its M4 pins on a horizontal edge, where the router can
# reach a pin neither along the edge nor by a via once it lies 24 nm from
# the end of one of the macro's own 96 nm rails (wide M4 needs 72 nm), and
# 52 pins of each macro do.
set strip        $queue_long

# Four rows of keep-out around every block leave its pin edge free for
# access.
set halo         [expr {4 * $row_height}]

proc snap {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
set strip        [snap $strip $row_height]
# The spine is a limit of 12 um, so it takes the whole rows that fit.
set spine        [snap_down $spine $row_height]
set tile_row     [snap $tile_height $row_height]
set core_width   [snap [expr {2 * $end_channel + 4 * $tile_width + 3 * $channel}] $site_width]
set tiles_top    [expr {$strip + 2 * $tile_row + $spine}]

# North margin
# The 12 um spine cannot hold the north row's long y link beside the rest,
# so that link and its repeaters run in the north margin. The margin takes
# the whole rows that keep the outline at 3.5:1 or wider.
set min_ratio    3.5
set margin       [snap_down [expr {$core_width / $min_ratio - $tiles_top}] $row_height]
set core_height  [expr {$tiles_top + $margin}]
set die_height   $core_height

initialize_floorplan -site asap7sc7p5t \
  -die_area  "0 0 $core_width $die_height" \
  -core_area "0 0 $core_width $core_height"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------
# Tile t stands in row t / 4, column t (south) or 7 - t (north). It is found
# by the port that its x_far input drives.
set south_y      $strip
set north_y      [expr {$strip + $tile_row + $spine}]
set tiles        {}
for {set t 0} {$t < 8} {incr t} {
  set net  [[$block findBTerm "link_${t}_x_in_word\[0\]"] getNet]
  set tile ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "router_tile"} { set tile [$iterm getInst] }
  }
  if {$tile eq ""} { error "no router_tile is driven by link_${t}_x_in_word\[0\]" }
  lappend tiles $tile

  set column [expr {$t < 4 ? $t : 7 - $t}]
  set x      [expr {$end_channel + $column * ($tile_width + $channel)}]
  set y      [expr {$t < 4 ? $south_y : $north_y}]
  set orient [expr {$column % 2 ? "MY" : "R0"}]
  place_macro -macro_name [$tile getName] -location "$x $y" -orientation $orient
  puts [format "tile %d  %-24s column %d  %-3s at %8.3f %8.3f" $t [$tile getName] $column $orient $x $y]
}

# ------------------------------------------------------------------
# Queue macros
# ------------------------------------------------------------------
# The macro of a queue is found by walking back from the tile's inject pin
# through the prefetch registers: bit 0 leads to the low half, bit 87 to the
# high half.
proc queue_macro {tile pin} {
  set seen  {}
  set front [list [[$tile findITerm $pin] getNet]]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { return $inst }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set front $next
  }
  error "no queue macro behind [$tile getName]/$pin"
}

# A column's south-edge pins take the same span for both of its tiles, and
# the port buffers must stand right above those pins, so the queues stand in
# the gaps between the columns' pin spans and at the two ends. Each tile's
# queue is a pair of macros back to back with their pin edges facing out,
# so that the logic of each half stands in open rows beside it: the low
# half, which holds 64 of the flit's 88 bits, faces the column's pin span
# and the high half faces away from it. The north tile, whose inject wires
# also cross the south tile, gets the gap nearer to the inject pins.
# place_macro puts the pins of an upright macro on the M4 tracks.
set gap          [expr {2 * $halo}]
set pair         [expr {2 * $queue_short + $gap}]

proc pin_span {tile pattern} {
  set low  1e12
  set high -1e12
  foreach iterm [$tile getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      if {[$box yMin] > [[$tile getBBox] yMin]} continue
      set low  [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
  }
  return [list [um $low] [um $high]]
}

set core_box [$block getCoreArea]
set spans    {}
for {set column 0} {$column < 4} {incr column} { lappend spans [pin_span [lindex $tiles $column] *] }

set previous_end -1e12
for {set column 0} {$column < 4} {incr column} {
  set south [lindex $tiles $column]
  set north [lindex $tiles [expr {7 - $column}]]
  lassign [lindex $spans $column] span_lo span_hi
  lassign [pin_span $south inject_flit*] inject_lo inject_hi
  set inject [expr {($inject_lo + $inject_hi) / 2}]

  # west gap: the pair ends short of the span; east gap: it starts past it
  set west_x [snap [expr {$span_lo - $gap - $pair}] $site_width]
  set east_x [snap [expr {$span_hi + $gap}] $site_width]
  if {$west_x < [um [$core_box xMin]] || $east_x + $pair > [um [$core_box xMax]] || $west_x < $previous_end + $gap} {
    error "no room for the queue pairs of column $column"
  }
  set previous_end [expr {$east_x + $pair}]
  if {$span_hi - $inject < $inject - $span_lo} {
    set places [list $north $east_x $south $west_x]
  } else {
    set places [list $north $west_x $south $east_x]
  }

  foreach {tile x} $places {
    set low    [queue_macro $tile "inject_flit\[0\]"]
    set high   [queue_macro $tile "inject_flit\[87\]"]
    set second [snap [expr {$x + $queue_short + $gap}] $site_width]
    if {$x < $span_lo} {
      place_macro -macro_name [$high getName] -location "$x 0"      -orientation R0
      place_macro -macro_name [$low getName]  -location "$second 0" -orientation MY
    } else {
      place_macro -macro_name [$low getName]  -location "$x 0"      -orientation R0
      place_macro -macro_name [$high getName] -location "$second 0" -orientation MY
    }
    puts [format "queue of %-24s low %-40s high %-40s at %8.3f" [$tile getName] [$low getName] [$high getName] $x]
  }
}

# ------------------------------------------------------------------
# Rows, taps and margin
# ------------------------------------------------------------------
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channels between tiles
# A cell in a channel between two tiles at tile height leaves a wire that
# must cross a tile, where no horizontal track is free, so those channels
# get no rows. The near links cross them without repeaters.
set channels {}
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {round(($end_channel + $column * ($tile_width + $channel) + $tile_width) * $dbu)}]
  set x1 [expr {round(($end_channel + ($column + 1) * ($tile_width + $channel)) * $dbu)}]
  foreach y [list $south_y $north_y] {
    lappend channels [list $x0 [expr {round($y * $dbu)}] $x1 [expr {round(($y + $tile_row) * $dbu)}]]
  }
}

# Rows on the core's edge
# The rails of a row on the core's south or north edge lie half outside
# the straps' reach, so pdngen leaves them without vias. Those rows go.
set core       [$block getCoreArea]
set removed    0
foreach row [$block getRows] {
  set box [$row getBBox]
  set drop [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
  foreach span $channels {
    lassign $span x0 y0 x1 y1
    if {[$box xMin] >= $x0 - 1 && [$box xMax] <= $x1 + 1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { set drop 1 }
  }
  if {$drop} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows removed from channels and core edges: $removed"
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

puts [format "outline %.3f x %.3f um, north margin %.3f um" $core_width $die_height $margin]
write_db $build/2_1_floorplan.odb
