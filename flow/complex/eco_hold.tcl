# ------------------------------------------------------------------
# eco_hold.tcl   Complex hold buffers on the routed database
# ------------------------------------------------------------------
# The threshold swaps of eco.tcl can only slow a data path's own
# buffers; hold misses at register and tile inputs that have no such
# buffer stay (the second build ended at -19.7 ps at FF). Here each
# endpoint that misses hold gets delay cells in front of its pin, placed
# beside it, and only the nets whose pins changed are routed again.
#
# Inputs (environment): COMPLEX_BUILD, COMPLEX_DIR, FLOW_COMMON,
# PLATFORM_DIR, LIBS_SLOW, LIBS_FAST, COMPLEX_SDC (its folder holds the
# functional SDC; ECO_HOLD_SDC names another); ECO_HOLD_IN and
# ECO_HOLD_OUT name the databases (default
# 5_3_eco.odb and 5_4_hold.odb in the build folder), ECO_HOLD_SPEF the
# parasitics of the input's wires (default 5_2_route.spef: the swaps of
# eco.tcl keep every wire).
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
set build $::env(COMPLEX_BUILD)
proc env_or {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set db_in   [env_or ECO_HOLD_IN   $build/5_3_eco.odb]
set db_out  [env_or ECO_HOLD_OUT  $build/5_4_hold.odb]
set spef    [env_or ECO_HOLD_SPEF $build/5_2_route.spef]
read_db $db_in
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
# The functional mode, as sign-off judges it (as in eco.tcl); scan shift
# paths are repaired on the flow SDC before the route.
read_sdc [env_or ECO_HOLD_SDC [file join [file dirname $::env(COMPLEX_SDC)] network_complex.func.sdc]]
set_propagated_clock [all_clocks]

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc slack_ps {scene side} { return [expr {1e12 * [sta::worst_slack_scene $scene $side]}] }
proc hold_report {label} {
  puts [format "eco hold %s: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" $label \
    [slack_ps $::slow max] [slack_ps $::fast min] [slack_ps $::slow min]]
}
hold_report start

# An endpoint is mended to the hold margin at both corners; a delay cell
# stays only where the setup slack through the pin at SS keeps the setup
# margin, or where that slack was already below it and the cell costs it
# nothing (hold_cells.tcl).
set hold_margin   3
set setup_margin 10
set per_endpoint  4
set block [ord::get_db_block]
source $::env(COMPLEX_DIR)/hold_cells.tcl

# The global router keeps its state from here, so that the nets edited
# below are the only ones it routes again.
set reports $build/reports
file mkdir $reports
source $::env(COMPLEX_DIR)/route_layers.tcl
global_route -start_incremental
set result      [hold_cells::insert $hold_margin $setup_margin $per_endpoint hold_eco_]
set inserted    [dict get $result inserted]
set added       [dict get $result added]
set edited_nets [dict get $result nets]

if {$inserted} {
  # Only the new cells move: every other cell is locked while they are
  # legalized. Where a new cell finds no free site within reach, the
  # neighbours may move too, and their nets are routed again.
  set status {}
  set where  {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set where  [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set locked_ok [expr {![catch {detailed_placement -max_displacement {40 20}} message]}]
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
  }
  if {!$locked_ok} {
    puts "eco hold: legalization with the other cells locked failed ($message); neighbours may move"
    detailed_placement -max_displacement {40 20}
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $where $name] || [dict get $where $name] eq [$inst getLocation]} continue
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set edited_nets [$net getName] 1 }
      }
    }
    puts "eco hold: $moved cells moved"
  }
  check_placement -verbose
  global_connect

  # A new cell can take a neighbour's pin access: on the fourth build the
  # router stopped with DRT-1231 on the SE pin of a flop beside one, on a
  # net that was not touched. The nets of each cell within a micron of a
  # new cell, in its own row, are routed again too.
  set near {}
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {1 * $dbu}]
  # standard cells by row (their lower edge), then a look along the row
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach name $added {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right other
      if {$right < $x0 || $left > $x1 || $other eq $name} continue
      dict set near $other 1
    }
  }
  set near_nets 0
  dict for {name _} $near {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![dict exists $edited_nets [$net getName]]} { incr near_nets }
      dict set edited_nets [$net getName] 1
    }
  }
  puts "eco hold: [dict size $near] cells beside the new ones, $near_nets more nets routed again"

  # Each net that lost a pin, whose cells moved or that lies beside a new
  # cell loses its wire; the new nets have none.
  dict for {name _} $edited_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 3 \
    -congestion_report_file $reports/5_4_congestion.rpt

  # As in detail_route.tcl: no wire goes above M7, so an M8 guide of the
  # new route is removed.
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "M8"} { odb::dbGuide_destroy $guide }
    }
  }
  # The session's timing reads the old nets' extracted parasitics and
  # none on the new ones; the final stage extracts the new route.
  hold_report end

  # A stop with DRT-1231 on a net that the stage did not touch (on the
  # fourth build the SE pin of tile[5].queue.held_flit[53], a flop that no
  # new cell stood beside) costs that net its wire, and the route runs
  # again in a new session. If it still fails, the delay cells are left
  # out: the stage writes the swap stage's database unchanged and says so,
  # and the final stage and sign-off report the hold misses that stay.
  source $::env(COMPLEX_DIR)/route_session.tcl
  if {![route_session::run "eco hold" 5_4 $db_out [dict keys $edited_nets]]} {
    puts "eco hold: the route of the delay cells failed; no delay cell is kept, $db_in is written as $db_out"
    file copy -force $db_in $db_out
  }
  exit
}
hold_report end
write_db $db_out
