# ------------------------------------------------------------------
# eco.tcl   Router tile threshold swaps on the routed database
# ------------------------------------------------------------------
# The three flavours share every cell's outline and pins, so a swap
# keeps the wiring as it is and only the GDS changes. A detailed route
# after sizing and buffering took out the whole route instead.
#
# Each session loads one corner, as sign-off does. The port budgets
# count from the register nearest the mean clock arrival, and with both
# corners loaded that register was one whose SS arrival lay 14 ps early,
# so 68 link inputs that missed at sign-off by up to 3.5 ps had 10 ps to
# spare here. Make runs this script once, and it runs itself again in an
# openroad of its own for each session, with ECO_STEP naming it:
#   slow     SS: setup swaps, then hold at SS     5_2_route -> 5_3_slow
#   fast     FF: setup swaps that break hold at FF taken back one
#            flavour at a time, then hold at FF   5_3_slow  -> 5_3_fast
#   recheck  SS: buffers slowed at FF that break setup at SS taken
#            back one flavour at a time           5_3_fast  -> 5_3_eco
#   report   FF: hold at FF of 5_3_eco
set build $::env(TILE_BUILD)

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------
if {![info exists ::env(ECO_STEP)]} {
  file delete $build/5_3_slow.odb $build/5_3_fast.odb $build/5_3_eco.odb \
    $build/5_3_faster.tcl $build/5_3_slower.tcl
  foreach step {slow fast recheck report} {
    exec env ECO_STEP=$step openroad -exit -no_init -threads [ord::thread_count] \
      -log $build/logs/5_3_eco_$step.log [file normalize [info script]] >@ stdout 2>@ stderr
  }
  exit
}
set step $::env(ECO_STEP)

# Slacks and margins are in ps, the time unit of the kit's Liberty. The
# log's "eco margin" lines state which margins the result meets.
set setup_margin 5
set hold_margin  3

# ------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------
if {$step ni {slow fast recheck report}} { error "eco: no step $step" }
set corner [expr {$step in {fast report} ? "FF" : "SS"}]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [expr {$corner eq "SS" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}] { read_liberty $lib }
read_db $build/[dict get {slow 5_2_route fast 5_3_slow recheck 5_3_fast report 5_3_eco} $step].odb
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* ICG*}

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------
# The functional mode, as sign-off judges it, with the parasitics read
# before the SDC so that the port budgets count from the routed tree.
# The swaps change no wire, so every session reads the route's SPEF.
read_spef $build/5_2_route.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(TILE_SDC)] router_tile.func.sdc]
set_propagated_clock [all_clocks]

proc worst {side} { return [expr {1e12 * [sta::worst_slack_cmd $side]}] }
proc eco_report {label} {
  puts [format "eco %s %s: setup %.1f ps, hold %.1f ps at %s" $::step $label [worst max] [worst min] $::corner]
}
proc through {pin_name side} {
  set path [lindex [find_timing_paths -path_delay $side -through [get_pins $pin_name]] 0]
  if {$path eq ""} { return 1e6 }
  return [get_property $path slack]
}
eco_report start

# The cells are gathered before any swap, because a swap leaves the
# paths of the last search invalid (in the complex, a path property read
# after one crashed OpenSTA).
proc path_cells {paths pattern} {
  set found {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      if {![regexp $pattern $master]} continue
      lappend cells [list [get_full_name $inst] [get_full_name $pin] $master]
    }
    lappend found $cells
  }
  return $found
}

# One flavour along the map ({R L L SL} faster, {SL L L R} slower);
# 0 where the cell has no such flavour.
set faster {R L L SL}
set slower {SL L L R}
proc swap_flavour {name map} {
  set inst [get_cells $name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $inst ref_name] -> stem flavour]} { return 0 }
  if {![dict exists $map $flavour]} { return 0 }
  set target [get_lib_cells -quiet */${stem}[dict get $map $flavour]]
  if {![llength $target]} { return 0 }
  replace_cell $inst [lindex $target 0]
  return 1
}

# Cells swapped in an earlier session: name, output pin, master before
proc read_swaps {file_name} {
  set swaps {}
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {$line ne ""} { lappend swaps $line }
  }
  close $file
  return $swaps
}
proc write_swaps {file_name swaps} {
  set file [open $file_name w]
  dict for {name entry} $swaps { puts $file [list $name {*}$entry] }
  close $file
}

# A swap that adds, removes, moves or reshapes a cell would need a new
# route, so any such change stops the stage.
proc snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}
proc check_outlines {before} {
  set swapped 0
  set insts [[ord::get_db_block] getInsts]
  foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "the swap added $name" }
    lassign [dict get $before $name] master location
    if {$location ne [$inst getLocation]} { error "the swap moved $name" }
    set now [[$inst getMaster] getName]
    if {$master eq $now} continue
    set old_width [[[ord::get_db] findMaster $master] getWidth]
    if {$old_width != [[$inst getMaster] getWidth]} { error "$name changed outline ($master to $now)" }
    incr swapped
  }
  if {[dict size $before] != [llength $insts]} { error "the swap removed cells" }
  puts "eco $::step: $swapped cells of another flavour"
}

# Each data-path buffer on a path that misses hold by the margin moves
# one flavour slower (SL to L, L to R). In the SS session it moves back
# if a path through it then misses setup by the margin; the buffers
# slowed at FF are judged at SS in the recheck session. Returns the
# buffers slowed, with their masters before.
proc slow_hold_buffers {check_setup} {
  set slowed {}
  for {set round 1} {$round <= 10} {incr round} {
    set changed 0
    set paths [find_timing_paths -path_delay min -slack_max $::hold_margin \
                 -group_path_count 200 -endpoint_path_count 1]
    foreach cells [path_cells $paths {^BUF\S*_ASAP7_75t_(SL|L)$}] {
      foreach cell $cells {
        lassign $cell name pin_name master
        if {![swap_flavour $name $::slower]} continue
        if {$check_setup && [through $pin_name max] < $::setup_margin} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
          continue
        }
        if {![dict exists $slowed $name]} { dict set slowed $name [list $pin_name $master] }
        incr changed
        break
      }
    }
    puts [format "eco hold round %d: %d buffers slowed, hold %.1f ps at %s" $round $changed [worst min] $::corner]
    if {!$changed} break
  }
  return $slowed
}

# Swaps of an earlier session through which a path of the given side
# misses the margin move back one flavour at a time towards their first
# master. Returns the number of steps taken back.
proc take_back {file_name side margin map} {
  set undone 0
  foreach entry [read_swaps $file_name] {
    lassign $entry name pin_name master
    while {[get_property [get_cells $name] ref_name] ne $master && [through $pin_name $side] < $margin} {
      if {![swap_flavour $name $map]} break
      incr undone
    }
  }
  return $undone
}

proc judge_margin {label slack margin} {
  set verdict [expr {$slack >= $margin ? "met" : "missed"}]
  puts [format "eco margin %s: %s ps, %s (worst slack %.1f ps)" $label $margin $verdict $slack]
}

# ------------------------------------------------------------------
# slow (SS): setup, then hold
# ------------------------------------------------------------------
# Each cell on a path that misses setup by the margin moves one flavour
# faster (R to L, L to SL), until no path misses or every cell on them
# is SL. The resizer's own swap crashed on this database.
if {$step eq "slow"} {
  set before [snapshot]
  set setup_cells {^(?!.*DFF)(?!SDF)(?!ICG).*_ASAP7_75t_(R|L)$}
  set swaps {}
  for {set round 1} {$round <= 20} {incr round} {
    set changed 0
    set done {}
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
                 -group_path_count 200 -endpoint_path_count 1]
    foreach cells [path_cells $paths $setup_cells] {
      foreach cell $cells {
        lassign $cell name pin_name master
        if {[dict exists $done $name]} continue
        dict set done $name 1
        if {![swap_flavour $name $faster]} continue
        if {![dict exists $swaps $name]} { dict set swaps $name [list $pin_name $master] }
        incr changed
      }
    }
    puts [format "eco setup round %d: %d cells swapped, setup %.1f ps at SS" $round $changed [worst max]]
    if {!$changed} break
  }
  write_swaps $build/5_3_faster.tcl $swaps

  # Hold is mended at SS too: sign-off of an earlier routed tile found a
  # link input 14 fs short of its 40 ps hold floor at SS behind an SL
  # hold buffer.
  slow_hold_buffers 1

  check_outlines $before
  report_worst_slack -max
  report_tns
  eco_report end
  write_db $build/5_3_slow.odb
  exit
}

# ------------------------------------------------------------------
# fast (FF): setup swaps against hold, then hold
# ------------------------------------------------------------------
# A setup swap through which a hold path now misses the margin moves
# back one flavour at a time towards its first master. A cell taken back
# may leave its setup path short again: the recheck session reports it.
if {$step eq "fast"} {
  set before [snapshot]
  set undone [take_back $build/5_3_faster.tcl min $hold_margin $slower]
  puts [format "eco fast: %d setup swaps taken back for hold, hold %.1f ps at FF" $undone [worst min]]

  write_swaps $build/5_3_slower.tcl [slow_hold_buffers 0]

  check_outlines $before
  eco_report end
  write_db $build/5_3_fast.odb
  exit
}

# ------------------------------------------------------------------
# recheck (SS): buffers slowed at FF against setup
# ------------------------------------------------------------------
if {$step eq "recheck"} {
  set before [snapshot]
  set undone [take_back $build/5_3_slower.tcl max $setup_margin $faster]
  puts [format "eco recheck: %d hold slowings taken back for setup, setup %.1f ps at SS" $undone [worst max]]

  check_outlines $before
  report_worst_slack -max
  report_tns
  eco_report end
  judge_margin "setup at SS" [worst max] $setup_margin
  judge_margin "hold at SS" [worst min] $hold_margin
  write_db $build/5_3_eco.odb
  exit
}

# ------------------------------------------------------------------
# report (FF)
# ------------------------------------------------------------------
report_worst_slack -min
judge_margin "hold at FF" [worst min] $hold_margin
