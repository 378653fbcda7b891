# ------------------------------------------------------------------
# clock_trim.tcl   Skew trim of one clock on the routed complex
# ------------------------------------------------------------------
# Sourced by eco_close.tcl in its second round, in a session with one
# corner loaded, the extraction read and the SDC applied. The complex's
# spread of a clock is that of its top registers' arrivals and of each
# tile's registers, which arrive at the tile's clock pin plus the tile's
# own insertion (the view's min_clock_tree_path and max_clock_tree_path).
#
# The tree of the fifth build, balanced on placement estimates, spread
# core_clk over 104.7 ps at SS (tile[1] and tile[2] early) and ring_clk over
# 150 ps at FF: four ring reset synchronizers of the top, 300 um from
# their leaf, arrived 45 to 65 ps after the top's other ring registers, and
# tile[0]'s and tile[7]'s ring registers 60 ps before them. Two edits, each
# kept only where the timer shows the gain:
#
#   retap  a leaf buffer of the top whose registers arrive more than
#          trim_late ps after the mean of the top's others takes its input
#          from the nearest buffer of the same clock within trim_reach um
#          that is earlier, through as many pad buffers as bring its
#          registers nearest that mean;
#   pad    a tile whose earliest register arrives before the lower bound
#          gets pad buffers in front of its clock pin, one at a time, while
#          its latest register stays under the complex's latest. The lower
#          bound is the earlier of the top's earliest register and the
#          complex's latest less trim_aim ps.
#
# The view's earliest insertion reads low against flat timing, which the
# skew check uses: on the fifth build flat timing read the tiles' earliest
# core_clk register 215 to 219 ps after the pin at SS, against the view's
# 201.3, and the earliest ring_clk register 70.3 ps after it at FF, against
# 65.4. Each clock's earliest insertion therefore takes trim_view_offset
# (the smallest of those gaps, rounded down); the latest, within 2 ps of
# flat timing's for both clocks, is the view's. Without the offset the
# trim padded all six early tiles' core_clk pins, and the later capture
# took 444 port-to-tile paths under the hold margin at FF.
#
# New buffers stand at the pin they drive; the caller legalizes them.
# Nets made here carry no parasitics until the route is extracted, so
# the figures printed here are estimates; the final stage's extraction
# and the skew check judge the result.

set trim_late   40.0
set trim_reach  120.0
set trim_aim    85.0
set trim_pad    BUFx2_ASAP7_75t_L
set trim_max_pads 6
set trim_index  0
set trim_view_offset {core_clk 14.0 ring_clk 4.0}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# insertion of the tile's own tree for a clock pin, {min max} in ps, from
# the tile view among the session's Liberty files
proc trim_tile_insertion {clock} {
  set view ""
  foreach lib [expr {$::corner eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}] {
    if {[string match *router_tile_*.lib $lib]} { set view $lib }
  }
  if {$view eq ""} { error "clock trim: no tile view among the Liberty files" }
  set file [open $view]
  set text [read $file]
  close $file
  set found {}
  foreach type {min max} {
    if {![regexp "pin\\(\"$clock\"\\).*?timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
          $text -> value]} {
      error "clock trim: no ${type}_clock_tree_path on $clock in $view"
    }
    lappend found $value
  }
  set offset [expr {[dict exists $::trim_view_offset $clock] ? [dict get $::trim_view_offset $clock] : 0.0}]
  return [list [expr {[lindex $found 0] + $offset}] [lindex $found 1]]
}

# {top {pin ps ...} tiles {inst ps ...}}: arrivals of one clock at the
# top's registers and at the tiles' clock pins; the queue macros count
# with the top
proc trim_arrivals {clock} {
  sta::worst_slack_cmd max
  set latencies [::clock_arrival::latencies]
  set result {top {} tiles {}}
  if {![dict exists $latencies $clock]} { return $result }
  dict for {pin corners} [dict get $latencies $clock] {
    set at [expr {1e12 * [lindex [dict values $corners] 0]}]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "router_tile"} {
      dict set result tiles [[$iterm getInst] getName] $at
    } else {
      dict set result top [get_full_name $pin] $at
    }
  }
  return $result
}

proc trim_mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# {lowest highest} over the top's registers and every tile's
proc trim_spread {clock insertion} {
  set arrivals [trim_arrivals $clock]
  set values [dict values [dict get $arrivals top]]
  lassign $insertion inner_min inner_max
  dict for {tile at} [dict get $arrivals tiles] {
    lappend values [expr {$at + $inner_min}] [expr {$at + $inner_max}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# a buffer of master between a net and the given input pins, at (x, y)
proc trim_buffer {master net loads x y} {
  while {[$::block findInst "clock_trim_[incr ::trim_index]"] ne "NULL"} {}
  set name "clock_trim_$::trim_index"
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# the buffer undone: its loads back on its input net
proc trim_unbuffer {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm disconnect; $iterm connect $input }
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  odb::dbNet_destroy $output
  odb::dbInst_destroy $cell
}

proc trim_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# retap
# ------------------------------------------------------------------
proc trim_sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# arrival of a clock at a pin of the database, ps ("" if none)
proc trim_at {iterm clock} {
  set at [::clock_arrival::at_vertex [lindex [[trim_sta_pin $iterm] vertices] 0] rise]
  if {![dict exists $at $clock]} { return "" }
  return [expr {1e12 * [lindex [dict values [dict get $at $clock]] 0]}]
}

proc trim_mean_at {iterms clock} {
  sta::worst_slack_cmd max
  return [trim_mean [lmap iterm $iterms {trim_at $iterm $clock}]]
}

# 1 where a clock gate stands above a net of the tree
proc trim_gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver [trim_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 1
}

proc trim_retap {clock changed_var} {
  upvar $changed_var changed
  set top [dict get [trim_arrivals $clock] top]
  # the registers of each leaf net of the top: {leaf {iterm ...}} and
  # {leaf {ps ...}}
  set leaves {}
  set times {}
  dict for {name at} $top {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[string match *fakeregfile* [[[$iterm getInst] getMaster] getName]]} continue
    set driver [trim_driver [$iterm getNet]]
    if {$driver eq ""} continue
    dict lappend leaves [[$driver getInst] getName] $iterm
    dict lappend times [[$driver getInst] getName] $at
  }
  set dbu [$::block getDbUnitsPerMicron]
  dict for {leaf registers} $leaves {
    set others {}
    dict for {other values} $times { if {$other ne $leaf} { lappend others {*}$values } }
    if {![llength $others]} continue
    set mean_others [trim_mean $others]
    set mean_leaf [trim_mean [dict get $times $leaf]]
    if {$mean_leaf - $mean_others <= $::trim_late} continue
    set leaf_inst [$::block findInst $leaf]
    set leaf_in [$leaf_inst findITerm A]
    if {$leaf_in eq "NULL" || [$leaf_in getNet] eq "NULL"} continue
    set in_net [$leaf_in getNet]
    set in_name [$in_net getName]
    set in_at [trim_at $leaf_in $clock]
    # the nearest earlier buffer of the clock, on another net
    lassign [trim_centre $leaf_inst] lx ly
    set best ""
    set best_distance 1e12
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[$net getSigType] ne "CLOCK" || $net eq $in_net} continue
      lassign [trim_centre $inst] x y
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance > $::trim_reach * $dbu || $distance >= $best_distance} continue
      set at [trim_at $output $clock]
      if {$at eq "" || $at > $in_at - $::trim_late || [trim_gated $net]} continue
      set best $inst
      set best_distance $distance
    }
    if {$best eq ""} {
      puts [format "clock trim %s: leaf %s, %.1f ps after the top's mean, has no earlier buffer within %.0f um" \
        $clock $leaf [expr {$mean_leaf - $mean_others}] $::trim_reach]
      continue
    }
    set tap_net [[$best findITerm Y] getNet]
    # the pads grow at the leaf, the first on the tap net
    $leaf_in disconnect
    $leaf_in connect $tap_net
    set pads {}
    set best_error 1e12
    set best_count 0
    for {set n 0} {$n <= $::trim_max_pads} {incr n} {
      if {$n > 0} { lappend pads [trim_buffer $::trim_pad [$leaf_in getNet] [list $leaf_in] $lx $ly] }
      set error [expr {abs([trim_mean_at $registers $clock] - $mean_others)}]
      if {$error < $best_error} { set best_error $error; set best_count $n }
    }
    while {[llength $pads] > $best_count} {
      trim_unbuffer [lindex $pads end]
      set pads [lrange $pads 0 end-1]
    }
    if {$best_error >= $mean_leaf - $mean_others} {
      # no gain: the leaf goes back
      foreach pad [lreverse $pads] { trim_unbuffer $pad }
      $leaf_in disconnect
      $leaf_in connect $in_net
      puts [format "clock trim %s: leaf %s stays on %s" $clock $leaf $in_name]
      continue
    }
    # buffers left driving nothing go, up to the first net that still has
    # a load, whose driver joins the changed cells
    set net $in_net
    set removed {}
    while {1} {
      set loads 0
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      set driver [trim_driver $net]
      if {$loads || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set inst [$driver getInst]
      set up [[$inst findITerm A] getNet]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $up
    }
    if {[llength $removed]} { puts "clock trim $clock: buffers left without a load removed: $removed" }
    lappend changed $leaf [$best getName]
    set driver [trim_driver $net]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} { lappend changed [[$driver getInst] getName] }
    foreach pad $pads { lappend changed [$pad getName] }
    puts [format "clock trim %s: leaf %s (%d registers, %.1f ps after the top's mean) moved from %s to %s (%s) with %d pads, now %.1f ps off it" \
      $clock $leaf [llength $registers] [expr {$mean_leaf - $mean_others}] $in_name [$tap_net getName] \
      [$best getName] [llength $pads] $best_error]
  }
}

# ------------------------------------------------------------------
# pad
# ------------------------------------------------------------------
proc trim_pad_tiles {clock insertion changed_var} {
  upvar $changed_var changed
  lassign $insertion inner_min inner_max
  set arrivals [trim_arrivals $clock]
  set top_values [dict values [dict get $arrivals top]]
  lassign [trim_spread $clock $insertion] low high
  set bound [expr {min([tcl::mathfunc::min {*}$top_values], $high - $::trim_aim)}]
  dict for {tile at} [dict get $arrivals tiles] {
    if {$at + $inner_min >= $bound} continue
    set inst [$::block findInst $tile]
    set pin [$inst findITerm $clock]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set before $at
    set pads {}
    for {set n 1} {$n <= $::trim_max_pads} {incr n} {
      set pad [trim_buffer $::trim_pad [$pin getNet] [list $pin] $x $y]
      set now [dict get [dict get [trim_arrivals $clock] tiles] $tile]
      if {$now + $inner_max > $high} { trim_unbuffer $pad; break }
      lappend pads $pad
      set at $now
      if {$at + $inner_min >= $bound} break
    }
    foreach pad $pads { lappend changed [$pad getName] }
    puts [format "clock trim %s: %s pin %.1f -> %.1f ps with %d pads (bound %.1f ps, registers %.1f to %.1f ps)" \
      $clock $tile $before $at [llength $pads] $bound [expr {$at + $inner_min}] [expr {$at + $inner_max}]]
  }
}

# Both edits on one clock; returns the names of the new cells and of the
# cells whose nets changed.
proc clock_trim {clock} {
  set changed {}
  set insertion [trim_tile_insertion $clock]
  lassign [trim_spread $clock $insertion] low high
  puts [format "clock trim %s: spread %.1f ps (%.1f to %.1f), tile insertion %s ps" \
    $clock [expr {$high - $low}] $low $high $insertion]
  trim_retap $clock changed
  trim_pad_tiles $clock $insertion changed
  lassign [trim_spread $clock $insertion] low high
  puts [format "clock trim %s: spread now %.1f ps (%.1f to %.1f), estimated without the new nets' wires" \
    $clock [expr {$high - $low}] $low $high]
  # cells removed after an earlier leaf named them drop out
  set kept {}
  foreach name [lsort -unique $changed] {
    if {[$::block findInst $name] ne "NULL"} { lappend kept $name }
  }
  return $kept
}
