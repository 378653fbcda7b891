# ------------------------------------------------------------------
# eco_close.tcl   Complex closing ECO on the routed database
# ------------------------------------------------------------------
# The last slew, setup and hold misses of the hold stage's database,
# mended on its own extraction with one corner loaded in each session, as
# sign-off times it. On the fifth build's final database such a session
# read hold at FF as sign-off did (-10.7 ps, the same 24 endpoints). The
# hold stage's session had left tile[4].router/z_far_in_word[26] at
# -27.2 ps, where sign-off reads -6.4 ps; a two-corner session on the
# final database with sign-off's parasitics reads -7.3 ps, so that gap is
# not the corners', and its cause is not yet known.
#
# ECO_CLOSE_ROUND picks the round: 1 (default) reads the hold stage's
# 5_4_hold.odb and writes files named 5_5_*; 2 reads the first round's
# 5_5_close.odb and writes 5_6_*. Below, P stands for that prefix.
#
# ECO_CLOSE_STEP picks the session. Round 1 runs extract, plan, slow and
# fast; round 2 runs extract, ring, slow, plan, table and fast, so that
# its plan sees the clock trim's and the slow session's edits.
#   extract  parasitics of the input database    -> P_close.spef
#   ring     round 2, FF: the clock trim of ring_clk (clock_trim.tcl)
#                                                -> P_ring.odb, P_clock_cells.tcl
#   plan     FF: endpoints under their hold margin, with the data pins of
#            each worst path                     -> P_plan.tcl
#   slow     SS: in round 2 first the clock trim of core_clk; drivers of
#            slew misses sized up, or given a buffer where no size serves
#            (round 2); cells on setup misses sized up; clock buffers
#            ahead of leaves for setup; hold at SS (round 2); in round 1
#            the setup table below               -> P_slow.odb, P_resized.tcl
#   table    round 2, SS: the setup slack through each planned pin, and an
#            HB1xp67's delay                     -> P_setup.tcl
#   fast     FF: delay cells at the planned pins with setup room, the
#            new and resized cells legalized with all others locked, and
#            the touched nets routed again       -> P_close.odb
#
# Inputs (environment): COMPLEX_BUILD, COMPLEX_DIR, FLOW_COMMON,
# PLATFORM_DIR, LIBS_SLOW, LIBS_FAST, ECO_CLOSE_ROUND.
set build $::env(COMPLEX_BUILD)
set step  $::env(ECO_CLOSE_STEP)
set eco_round [expr {[info exists ::env(ECO_CLOSE_ROUND)] ? $::env(ECO_CLOSE_ROUND) : 1}]
switch -- $eco_round {
  1 { set in 5_4_hold;  set prefix 5_5; set in_markers 5_4_route_drc.rpt }
  2 { set in 5_5_close; set prefix 5_6; set in_markers 5_5_route_drc.rpt }
  default { error "eco close: no round $eco_round" }
}
set reports $build/reports
file mkdir $reports

# Margins, in the SDC's unit (ps). The slew limit is the SDC's 320 ps.
set slew_target  300
set setup_target   3
set setup_margin  10
set hold_margin    3
set per_pin        4
set delay_cell   HB1xp67_ASAP7_75t_R

if {$step eq "extract"} {
  read_db $build/$in.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/${prefix}_close.spef
  exit
}

# ------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner [expr {$step in {slow table} ? "slow" : "fast"}]
foreach lib [expr {$corner eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}] { read_liberty $lib }
if {$eco_round == 2} {
  switch -- $step {
    ring    { set input $build/$in.odb }
    slow    { set input $build/${prefix}_ring.odb }
    default { set input $build/${prefix}_slow.odb }
  }
} else {
  set input [dict get [list plan $build/$in.odb slow $build/$in.odb fast $build/${prefix}_slow.odb] $step]
}
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
# The parasitics before the SDC, so that the port budgets count from the
# routed tree (as in eco.tcl).
# Round 2: the extraction predates this round's edits. A net whose pins a
# new cell took over keeps, in the extraction, the pins it lost, and the
# timer reads such a net wrongly: a session reading the slow session's
# database put tile[1]'s core_clk pin 51 ps after the slow session's own
# figure for it, and hold at SS 17 ps under. The nets of this round's new
# cells and of the clock cells that the ring session rewired therefore go
# unannotated in the later sessions (their wires are left out: new wires
# are short, as each new cell stands at the pin it drives).
proc edited_nets_spef {spef} {
  set names {}
  set cells {}
  if {[file exists $::build/${::prefix}_clock_cells.tcl]} {
    set file [open $::build/${::prefix}_clock_cells.tcl]
    set cells [string trim [read $file]]
    close $file
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {$name in $cells || [regexp {^(clock_trim|slew_close|hold_slow)_[0-9]+$} $name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set names [$net getName] 1 }
      }
    }
  }
  if {![dict size $names]} { return $spef }
  set filtered $::build/${::prefix}_close_$::step.spef
  set in [open $spef]
  set out [open $filtered w]
  set map {}
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $names $name] || [dict exists $names [string map {\\ {}} $name]]} { dict set map "*$index" 1 }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
      set skip [dict exists $map $key]
      if {$skip} { incr dropped }
    }
    if {!$skip} { puts $out $line }
    if {$skip && $line eq "*END"} { set skip 0 }
  }
  close $in
  close $out
  puts "eco close: $dropped of [dict size $names] edited nets lose their extraction in this session"
  return $filtered
}
set block [ord::get_db_block]
if {$eco_round == 2 && $step ne "ring"} {
  set spef [edited_nets_spef $build/${prefix}_close.spef]
  read_spef $spef
  if {$spef ne "$build/${prefix}_close.spef"} { file delete $spef }
} else {
  read_spef $build/${prefix}_close.spef
}
set ::clock_tree_built 1
read_sdc $::env(COMPLEX_DIR)/network_complex.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc worst {side} { return [expr {1e12 * [sta::worst_slack_cmd $side]}] }
proc close_report {label} {
  puts [format "eco close %s %s: setup %.1f ps, hold %.1f ps" $::step $label [worst max] [worst min]]
}
proc pin_slack {pin side} {
  set path [lindex [find_timing_paths -path_delay $side -through $pin] 0]
  if {$path eq ""} { return 1e6 }
  return [get_property $path slack]
}
proc endpoint_slack {pin side} {
  set path [lindex [find_timing_paths -path_delay $side -to $pin] 0]
  if {$path eq ""} { return 1e6 }
  return [get_property $path slack]
}
close_report start

# The data pins of a path, endpoint first: every input pin of a cell on
# it, the endpoint included, and no pin of the clock network.
proc path_inputs {path} {
  set pins {}
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # the startpoint, a register's clock pin where a register launches
    if {$first} { set first 0; continue }
    if {[sta::Pin_is_top_level_port $pin]} continue
    if {[get_property $pin direction] ne "input"} continue
    set pins [linsert $pins 0 [get_full_name $pin]]
  }
  return $pins
}

# A delay cell of the given master in front of a pin, named PREFIX_N with
# the first N free, at the pin; and its removal.
proc delay_in_front {iterm master prefix} {
  if {![info exists ::delay_index($prefix)]} { set ::delay_index($prefix) 0 }
  while {[$::block findInst "${prefix}_[incr ::delay_index($prefix)]"] ne "NULL"} {}
  set name "${prefix}_$::delay_index($prefix)"
  set net [$iterm getNet]
  set cell [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $iterm connect $output
  set box [$iterm getBBox]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  return $cell
}
proc delay_undo {iterm cell} {
  set net [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  $iterm disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  $iterm connect $net
  odb::dbNet_destroy $output
  odb::dbInst_destroy $cell
}

# FF hold margins of round 2, endpoint by endpoint. The project's flat
# timing of the first round's database read hold at the tiles' edges up to
# 11 ps worse than this session's tile views (tile to tile -8.2 ps, top to
# tile -7.7 ps, tile to top -3.6 ps, where these sessions read 3 ps or
# more), so a path that starts or ends at a tile keeps boundary_margin.
# The port budgets count from the mean clock arrival of the registers that
# a session sees: flat timing sees the tiles' registers too, and for
# ring_clk, whose top registers arrive after the tiles', it takes the
# inputs earlier (48 ps on the first round's database). A path from an
# input port of a clock therefore keeps the hold margin plus the gap
# between the top's mean arrival and the tiles' (pin plus the view's mean
# insertion), where that gap exceeds port_gap_floor; for core_clk it was
# 3.4 ps.
set boundary_margin 12.0
set port_gap_floor  10.0
proc at_tile {pin} { return [string match {tile\[*\].router/*} [get_full_name $pin]] }
proc port_margins {} {
  uplevel #0 [list source $::env(COMPLEX_DIR)/clock_trim.tcl]
  set margins {}
  foreach clock {core_clk ring_clk} {
    set arrivals [trim_arrivals $clock]
    lassign [trim_tile_insertion $clock] inner_min inner_max
    set top [trim_mean [dict values [dict get $arrivals top]]]
    set tiles [trim_mean [lmap at [dict values [dict get $arrivals tiles]] {expr {$at + ($inner_min + $inner_max) / 2}}]]
    set gap [expr {$top - $tiles}]
    set margin [expr {$gap > $::port_gap_floor ? $::hold_margin + $gap : $::hold_margin}]
    dict set margins $clock $margin
    puts [format "eco close: %s top mean %.1f ps, tiles' mean %.1f ps, input port hold margin %.1f ps" $clock $top $tiles $margin]
  }
  return $margins
}
proc path_margin {path} {
  if {$::eco_round != 2} { return $::hold_margin }
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  if {[sta::Pin_is_top_level_port $start]} {
    set clock [get_name [get_property $path startpoint_clock]]
    if {[dict exists $::port_margins $clock]} { return [dict get $::port_margins $clock] }
    return $::hold_margin
  }
  if {[at_tile $start] || [at_tile $end]} { return $::boundary_margin }
  return $::hold_margin
}
proc largest_margin {} {
  if {$::eco_round != 2} { return $::hold_margin }
  return [tcl::mathfunc::max $::hold_margin $::boundary_margin {*}[dict values $::port_margins]]
}

# The setup slack at SS through each pin of the plan (and the extra pins
# given), for the fast session's choice of where a delay cell may go, and
# an HB1xp67's delay at SS -> P_setup.tcl. Round 1 writes it in the slow
# session, round 2 in a session of its own after the plan.
proc write_setup_table {extra_pins} {
  # The setup slack through each pin of the plan, for the fast session's
  # choice of where a delay cell may go.
  set table [open $::build/${::prefix}_setup.tcl w]
  puts $table "# setup slack at SS through each planned pin, after the sizing above"
  set file [open $::build/${::prefix}_plan.tcl]
  set pins {}
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    foreach name [lindex $line 2] { dict set pins $name 1 }
  }
  close $file
  dict for {name _} $extra_pins { dict set pins $name 1 }
  dict for {name _} $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    puts $table [list $name [pin_slack $pin max]]
  }
  close $table

  # An HB1xp67's delay at SS, from one in front of a planned pin: the
  # largest rise in arrival over up to eight such pins, which the fast
  # session counts against the setup room.
  set master [[ord::get_db] findMaster $::delay_cell]
  set cost 0.0
  set tried 0
  dict for {name _} $pins {
    if {$tried >= 8} break
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set before [pin_slack $pin max]
    if {$before > 1e5} continue
    set cell [delay_in_front $iterm $master eco_close_probe]
    set after [pin_slack $pin max]
    delay_undo $iterm $cell
    set cost [expr {max($cost, $before - $after)}]
    incr tried
  }
  if {!$tried} { set cost 40.0 }
  set out [open $::build/${::prefix}_setup.tcl a]
  puts $out [list delay_cell_ss $cost]
  close $out
  puts [format "eco close: %s costs up to %.1f ps at SS (%d pins tried)" $::delay_cell $cost $tried]
}

# ------------------------------------------------------------------
# ring (FF, round 2)
# ------------------------------------------------------------------
if {$step eq "ring"} {
  if {$eco_round != 2} { error "eco close: the ring session belongs to round 2" }
  source $::env(COMPLEX_DIR)/clock_trim.tcl
  set cells [clock_trim ring_clk]
  set file [open $build/${prefix}_clock_cells.tcl w]
  puts $file $cells
  close $file
  close_report end
  write_db $build/${prefix}_ring.odb
  exit
}

# ------------------------------------------------------------------
# plan (FF)
# ------------------------------------------------------------------
if {$step eq "plan"} {
  if {$eco_round == 2} { set port_margins [port_margins] }
  set out [open $build/${prefix}_plan.tcl w]
  puts $out "# endpoints under their hold margin at FF, with the data pins of the worst path"
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max [largest_margin] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $path slack] >= [path_margin $path]} continue
    set end [get_property $path endpoint]
    if {[sta::Pin_is_top_level_port $end]} {
      puts [format "eco close plan: output port %s at %.1f ps, left alone" [get_full_name $end] [get_property $path slack]]
      continue
    }
    puts $out [list [get_full_name $end] [get_property $path slack] [path_inputs $path]]
    incr count
  }
  close $out
  puts "eco close plan: $count endpoints"
  exit
}

# ------------------------------------------------------------------
# table (SS, round 2)
# ------------------------------------------------------------------
if {$step eq "table"} {
  write_setup_table {}
  exit
}

# ------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------
# The same function at a larger drive: ASAP7 names a size after the
# function (BUFx2, BUFx6f, SDFHx3). The platform's barred sizes (*xp*,
# *x1p*) are left out, as in synthesis.
proc larger_sizes {master} {
  if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> stem size f vt]} { return {} }
  set now_area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found {}
  foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {$name eq $master} continue
    if {[string match *xp* $name] || [string match *x1p* $name]} continue
    if {![regexp "^${stem}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $name -> other]} continue
    if {$other <= $size} continue
    if {![sta::equiv_cells $cell [lindex [get_lib_cells */$master] 0]]} continue
    lappend found [list [get_property $cell area] $name]
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# ------------------------------------------------------------------
# slow (SS)
# ------------------------------------------------------------------
if {$step eq "slow"} {
  set resized {}

  # Round 2 trims core_clk first, at SS, and takes the ring session's
  # clock cells into its list.
  if {$eco_round == 2} {
    source $::env(COMPLEX_DIR)/clock_trim.tcl
    foreach name [clock_trim core_clk] { dict set resized $name 1 }
    set file [open $build/${prefix}_clock_cells.tcl]
    foreach name [string trim [read $file]] { dict set resized $name 1 }
    close $file
  }

  # Round 2: where no larger size of the driver serves, a buffer beside
  # the driver takes all its loads. Its output net carries the old net's
  # wire capacitance as a lumped load (from report_net). The driver's net,
  # now a short one to the buffer, keeps its old parasitics in this
  # session, so its setup figure errs late and its slew is not judged.
  # The buffer stays where its net comes under the target and the setup
  # through the driver keeps the margin or does not fall.
  proc split_net {name driver setup_before} {
    utl::teeStringBegin
    report_net -digits 4 $name
    set text [utl::teeStringEnd]
    if {![regexp {Wire capacitance:\s*([0-9.]+)} $text -> wire_cap]} {
      error "eco close: no wire capacitance in report_net for $name"
    }
    set net [sta::sta_to_db_net [get_nets $name]]
    set drive [lindex [sta::sta_to_db_pin $driver] 0]
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength [$net getBTerms]] || ![llength $loads]} { return "" }
    set box [$drive getBBox]
    set location [list [$box xMin] [$box yMin]]
    foreach master {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      while {[$::block findInst "slew_close_[incr ::slew_index]"] ne "NULL"} {}
      set cell_name "slew_close_$::slew_index"
      set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $cell_name]
      set output [odb::dbNet_create $::block ${cell_name}_net]
      foreach iterm $loads { $iterm disconnect; $iterm connect $output }
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $output
      $cell setLocation {*}$location
      $cell setPlacementStatus PLACED
      set_load $wire_cap [get_nets ${cell_name}_net]
      set slew [net_slew [get_nets ${cell_name}_net]]
      set setup [pin_slack $driver max]
      if {$slew <= $::slew_target && ($setup >= $::setup_margin || $setup >= $setup_before)} {
        puts [format "eco close slew: %s takes %s (%s, %d loads, %.2f fF of wire), %.1f ps" \
          $name $cell_name $master [llength $loads] $wire_cap $slew]
        return $cell_name
      }
      foreach iterm $loads { $iterm disconnect; $iterm connect $net }
      [$cell findITerm A] disconnect
      [$cell findITerm Y] disconnect
      odb::dbNet_destroy $output
      odb::dbInst_destroy $cell
    }
    return ""
  }
  set slew_index 0

  # Slew: the driver of each net with a pin over the target takes the
  # smallest larger size that brings the net under it and costs the
  # setup through the driver nothing below the margin.
  set violators $reports/${prefix}_slew_before.rpt
  report_check_types -max_slew -violators > $violators
  set nets {}
  set file [open $violators]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach net [get_nets -quiet -of_objects $pin] { dict set nets [get_full_name $net] 1 }
  }
  close $file
  set fixed 0
  set left {}
  dict for {name _} $nets {
    set net [get_nets $name]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    set before [net_slew $net]
    if {$driver eq "" || $before <= $slew_target} { if {$before > 320} { lappend left $name }; continue }
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    set setup_before [pin_slack $driver max]
    set chosen ""
    foreach size [larger_sizes $master] {
      replace_cell $inst [lindex [get_lib_cells */$size] 0]
      set slew [net_slew $net]
      set setup [pin_slack $driver max]
      if {$slew <= $slew_target && ($setup >= $setup_margin || $setup >= $setup_before)} { set chosen $size; break }
    }
    if {$chosen eq ""} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      if {$eco_round == 2} {
        set split [split_net $name $driver $setup_before]
        if {$split ne ""} {
          dict set resized $split 1
          dict set resized [get_full_name $inst] 1
          incr fixed
          continue
        }
      }
      lappend left $name
      puts [format "eco close slew: %s (%s, %s) stays at %.1f ps" $name [get_full_name $inst] $master $before]
      continue
    }
    dict set resized [get_full_name $inst] 1
    incr fixed
    puts [format "eco close slew: %s %s -> %s, %.1f -> %.1f ps" [get_full_name $inst] $master $chosen $before [net_slew $net]]
  }
  puts [format "eco close slew: %d nets over the target, %d drivers sized up, %d nets left; setup %.1f ps" \
    [dict size $nets] $fixed [llength $left] [worst max]]

  # Setup: each cell on a path under the target takes a larger size where
  # that raises the endpoint's slack by half a picosecond or more.
  for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 200 -endpoint_path_count 1]
    set work {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [get_property $inst ref_name]]} continue
        lappend cells [get_full_name $inst]
      }
      lappend work [list [get_full_name [get_property $path endpoint]] $cells]
    }
    set changed 0
    foreach entry $work {
      lassign $entry end_name cells
      set end [get_pins $end_name]
      foreach name $cells {
        if {[endpoint_slack $end max] >= $setup_target} break
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set best_slack [endpoint_slack $end max]
        set wns [worst max]
        set best $master
        # a size stays only if the worst slack of the block does not fall
        foreach size [larger_sizes $master] {
          replace_cell $inst [lindex [get_lib_cells */$size] 0]
          set slack [endpoint_slack $end max]
          if {$slack > $best_slack + 0.5 && [worst max] >= min($wns, $setup_target)} { set best_slack $slack; set best $size }
        }
        replace_cell $inst [lindex [get_lib_cells */$best] 0]
        if {$best ne $master} {
          dict set resized $name 1
          incr changed
          puts [format "eco close setup: %s %s -> %s, %s at %.1f ps" $name $master $best $end_name $best_slack]
        }
      }
    }
    puts [format "eco close setup round %d: %d cells sized up, setup %.1f ps" $round $changed [worst max]]
    if {!$changed} break
  }
  # Useful skew: where an endpoint still misses, the leaf buffer that
  # clocks it gets a clock buffer in front of its input, so that all its
  # registers capture later, up to two buffers. The buffer stays where the
  # endpoint gains, the worst setup of the block does not fall, each
  # register of the leaf still launches with the setup margin and keeps
  # the hold margin at SS; hold at FF is the fast session's.
  set clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set pushed {}
  set extra_pins {}
  set push_index 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend push_ends [get_full_name [get_property $path endpoint]]
  }
  if {![info exists push_ends]} { set push_ends {} }
  foreach end_name $push_ends {
    set end [get_pins $end_name]
    if {[endpoint_slack $end max] >= $setup_target} continue
    set end_inst [$end instance]
    set clock_pin ""
    foreach pin [get_pins -of_objects $end_inst] {
      if {[get_property $pin is_register_clock]} { set clock_pin $pin }
    }
    if {$clock_pin eq ""} continue
    set leaf_net [get_nets -of_objects $clock_pin]
    set leaf [lindex [get_pins -quiet -of_objects $leaf_net -filter "direction == output"] 0]
    if {$leaf eq ""} continue
    set leaf_inst [$leaf instance]
    if {[dict exists $pushed [get_full_name $leaf_inst]]} continue
    set sinks [get_pins -of_objects $leaf_net -filter "direction == input"]
    set sink_cells {}
    # registers only, besides the tree's dummy loads (clkload*)
    foreach sink $sinks {
      set cell [$sink instance]
      if {[string match clkload* [get_full_name $cell]]} continue
      if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} { set sink_cells {}; break }
      lappend sink_cells $cell
    }
    if {![llength $sink_cells]} continue
    set leaf_db  [$block findInst [get_full_name $leaf_inst]]
    set leaf_in  [$leaf_db findITerm A]
    for {set n 1} {$n <= 2} {incr n} {
      set before [endpoint_slack $end max]
      if {$before >= $setup_target} break
      set wns [worst max]
      set in_net [$leaf_in getNet]
      while {[$block findInst "clock_close_[incr push_index]"] ne "NULL"} {}
      set cell [odb::dbInst_create $block $clock_master "clock_close_$push_index"]
      set out  [odb::dbNet_create $block "clock_close_${push_index}_net"]
      $out setSigType CLOCK
      $leaf_in disconnect
      [$cell findITerm A] connect $in_net
      [$cell findITerm Y] connect $out
      $leaf_in connect $out
      $cell setLocation [[$leaf_db getBBox] xMin] [[$leaf_db getBBox] yMin]
      $cell setPlacementStatus PLACED
      set ok [expr {[endpoint_slack $end max] > $before + 1 && [worst max] >= min($wns, 0)}]
      foreach sink_cell $sink_cells {
        if {!$ok} break
        foreach q [get_pins -of_objects $sink_cell -filter "direction == output"] {
          if {[pin_slack $q max] < $setup_margin} { set ok 0 }
        }
        foreach d [get_pins -of_objects $sink_cell -filter "direction == input"] {
          if {[get_property $d is_register_clock]} continue
          if {[endpoint_slack $d min] < $hold_margin} { set ok 0 }
        }
      }
      if {!$ok} {
        $leaf_in disconnect
        [$cell findITerm A] disconnect
        [$cell findITerm Y] disconnect
        $leaf_in connect $in_net
        odb::dbNet_destroy $out
        odb::dbInst_destroy $cell
        break
      }
      dict set resized [$cell getName] 1
      dict set pushed [get_full_name $leaf_inst] 1
      puts [format "eco close skew: clock_close_%d in front of %s (%d registers), %s %.1f -> %.1f ps, setup %.1f ps" \
        $push_index [get_full_name $leaf_inst] [llength $sink_cells] $end_name $before [endpoint_slack $end max] [worst max]]
      # the later capture can cost hold at FF: the data pins of the
      # worst hold paths into these registers join the fast session's table
      foreach sink_cell $sink_cells {
        foreach d [get_pins -of_objects $sink_cell -filter "direction == input"] {
          if {[get_property $d is_register_clock]} continue
          set hold_path [lindex [find_timing_paths -path_delay min -to $d] 0]
          if {$hold_path eq ""} continue
          foreach name [path_inputs $hold_path] { dict set extra_pins $name 1 }
        }
      }
    }
  }
  puts [format "eco close skew: %d leaves pushed, setup %.1f ps" [dict size $pushed] [worst max]]
  report_check_types -max_slew -violators > $reports/${prefix}_slew_after.rpt

  # Round 2: hold at SS. A clock pad delays its tile's capture more at SS
  # than at FF, so hold into a padded tile can miss at SS while FF holds.
  # Each endpoint under the margin takes delay cells on the pins of its
  # worst path, those with the most setup room first, up to per_pin a pin;
  # a cell stays where the endpoint gains and the setup through the pin
  # keeps the margin.
  if {$eco_round == 2} {
    set master [[ord::get_db] findMaster $delay_cell]
    set slow_added 0
    set slow_short 0
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[sta::Pin_is_top_level_port $end]} continue
      dict set ends [get_full_name $end] [path_inputs $path]
    }
    dict for {end_name pins} $ends {
      set end [get_pins $end_name]
      set ranked [lsort -real -decreasing -index 0 [lmap name $pins {list [pin_slack [get_pins $name] max] $name}]]
      foreach entry $ranked {
        lassign $entry room name
        if {[endpoint_slack $end min] >= $hold_margin} break
        set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
        for {set n 1} {$n <= $per_pin} {incr n} {
          set hold [endpoint_slack $end min]
          if {$hold >= $hold_margin} break
          set cell [delay_in_front $iterm $master hold_slow]
          if {[endpoint_slack $end min] <= $hold || [pin_slack [get_pins $name] max] < $setup_margin} {
            delay_undo $iterm $cell
            break
          }
          dict set resized [$cell getName] 1
          incr slow_added
        }
      }
      set hold [endpoint_slack $end min]
      if {$hold < $hold_margin} {
        incr slow_short
        puts [format "eco close hold SS: %s left at %.1f ps" $end_name $hold]
      }
    }
    puts [format "eco close hold SS: %d endpoints under the %s ps margin, %d delay cells, %d left short; setup %.1f ps, hold %.1f ps" \
      [dict size $ends] $hold_margin $slow_added $slow_short [worst max] [worst min]]
  }

  if {$eco_round != 2} { write_setup_table $extra_pins }

  set out [open $build/${prefix}_resized.tcl w]
  puts $out [dict keys $resized]
  close $out
  close_report end
  write_db $build/${prefix}_slow.odb
  exit
}

# ------------------------------------------------------------------
# fast (FF)
# ------------------------------------------------------------------
set setup {}
set file [open $build/${prefix}_setup.tcl]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set setup [lindex $line 0] [lindex $line 1]
}
close $file
set cost [dict get $setup delay_cell_ss]
set file [open $build/${prefix}_resized.tcl]
set resized {}
# the timer's names to the database's, which escape brackets
foreach name [string trim [read $file]] {
  set inst [get_cells -quiet $name]
  if {$inst eq ""} { error "no instance $name" }
  lappend resized [[sta::sta_to_db_inst $inst] getName]
}
close $file

# Each endpoint under the margin now, with the pins of its worst path;
# a pin takes delay cells, up to four, while its setup room at SS allows
# and the endpoint's hold is under the margin. Pins with the most room go
# first.
set master [[ord::get_db] findMaster $delay_cell]
if {$eco_round == 2} { set port_margins [port_margins] }
set ends {}
set margins {}
foreach path [find_timing_paths -path_delay min -slack_max [largest_margin] -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[sta::Pin_is_top_level_port $end]} continue
  set margin [path_margin $path]
  if {[get_property $path slack] >= $margin} continue
  dict set ends [get_full_name $end] [path_inputs $path]
  dict set margins [get_full_name $end] $margin
}
set added {}
set edited_nets {}
set short 0
dict for {end_name pins} $ends {
  set end [get_pins $end_name]
  set margin [dict get $margins $end_name]
  set ranked {}
  foreach name $pins {
    if {![dict exists $setup $name]} continue
    lappend ranked [list [dict get $setup $name] $name]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  foreach entry $ranked {
    lassign $entry room name
    set hold [endpoint_slack $end min]
    if {$hold >= $margin} break
    set pin [get_pins $name]
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    for {set n 1} {$n <= $per_pin} {incr n} {
      set hold [endpoint_slack $end min]
      if {$hold >= $margin} break
      if {$room - $n * $cost < $setup_margin} break
      set net [$iterm getNet]
      set cell [delay_in_front $iterm $master hold_close]
      if {[endpoint_slack $end min] <= $hold} {
        delay_undo $iterm $cell
        break
      }
      lappend added [$cell getName]
      dict set edited_nets [$net getName] 1
    }
  }
  set hold [endpoint_slack $end min]
  if {$hold < $margin} {
    incr short
    puts [format "eco close hold: %s left at %.1f ps (margin %.1f ps)" $end_name $hold $margin]
  }
}
puts "eco close hold: [dict size $ends] endpoints under their margin, [llength $added] delay cells, $short left short"

# ------------------------------------------------------------------
# Legalization and route
# ------------------------------------------------------------------
# Round 2: a cell on a net of the input's route markers that stands
# within edge_gap um outside a tile's edge steps edge_step um away from it,
# so that the wires into the tile's link pins have room to reach them on
# M4 (the first round's markers against the tiles' obstructions were at
# delay cells 1.2 um from tile[7]'s edge).
set edge_gap  2.5
set edge_step 3.0
set stepped {}
if {$eco_round == 2} {
  set dbu [$block getDbUnitsPerMicron]
  set marker_nets {}
  set file [open $reports/$in_markers]
  foreach line [split [read $file] \n] {
    foreach {_ name} [regexp -all -inline {net:(\S+)} $line] { dict set marker_nets [string map {\\ {}} $name] 1 }
  }
  close $file
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "router_tile"} { lappend tiles [$inst getBBox] }
  }
  set gap  [expr {round($edge_gap * $dbu)}]
  set step_dbu [expr {round($edge_step * $dbu)}]
  dict for {name _} $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
      if {[dict exists $stepped [$inst getName]]} continue
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      foreach tile $tiles {
        set dx 0; set dy 0
        set beside [expr {[$box yMax] > [$tile yMin] && [$box yMin] < [$tile yMax]}]
        set above  [expr {[$box xMax] > [$tile xMin] && [$box xMin] < [$tile xMax]}]
        if {$beside && [$box xMin] >= [$tile xMax] && [$box xMin] - [$tile xMax] < $gap} { set dx $step_dbu }
        if {$beside && [$box xMax] <= [$tile xMin] && [$tile xMin] - [$box xMax] < $gap} { set dx [expr {-$step_dbu}] }
        if {$above && [$box yMin] >= [$tile yMax] && [$box yMin] - [$tile yMax] < $gap} { set dy $step_dbu }
        if {$above && [$box yMax] <= [$tile yMin] && [$tile yMin] - [$box yMax] < $gap} { set dy [expr {-$step_dbu}] }
        if {$dx == 0 && $dy == 0} continue
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        dict set stepped [$inst getName] 1
        puts [format "eco close: %s steps %.1f um, %.1f um from a tile's edge" [$inst getName] \
          [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
        break
      }
    }
  }
  puts "eco close: [dict size $stepped] cells step away from the tiles' edges"
}

# Only the new, the resized and the stepped cells move; every other cell
# is locked.
set moving [concat $added $resized [dict keys $stepped]]
set status {}
set where {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set where $name [$inst getLocation]
  if {$name in $moving} continue
  dict set status $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach name $resized {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
set locked_ok [expr {![catch {detailed_placement -max_displacement {40 20}} message]}]
dict for {name value} $status { [$block findInst $name] setPlacementStatus $value }
if {!$locked_ok} {
  puts "eco close: legalization with the other cells locked failed ($message); neighbours may move"
  detailed_placement -max_displacement {40 20}
}
check_placement -verbose
global_connect

# The nets of each cell that moved or changed size lose their wires. The
# first run of this stage also took the nets of every cell within a micron
# of one, in its row and the rows above and below (897 cells, 1,883 nets):
# rerouted among the fixed wires of the dense strip, those high-fanout nets
# left 724 markers where the hold stage had left 102, and the route still
# stopped once with DRT-1231. A pin without an access point is now left
# to the retry below. The cells stepped away from the tiles' edges count
# as moved.
foreach name [concat $resized [dict keys $stepped]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set edited_nets [$net getName] 1 }
  }
}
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
# The signal nets that hold the hold stage's route markers lose their wires
# too, so that they get new guides (the shorts against the tiles'
# obstructions at their link pins and against the V6 strap vias).
set marked 0
if {![file exists $reports/$in_markers]} { error "eco close: no marker report $in_markers of the stage before" }
set file [open $reports/$in_markers]
foreach line [split [read $file] \n] {
  if {![string match "*srcs:*" $line]} continue
  foreach {_ name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $edited_nets [$net getName]]} { incr marked }
    dict set edited_nets [$net getName] 1
  }
}
close $file
puts "eco close: [llength $added] new and [llength $resized] resized cells, $moved cells moved, $marked nets with the hold stage's markers, [dict size $edited_nets] nets routed again"

# The nets of the new cells, those of this session's delay cells and the
# SS session's clock buffers, join the list.
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set edited_nets [$net getName] 1 }
  }
}
puts "eco close: [dict size $edited_nets] nets with the new cells' nets"

# The incremental global route routes only the nets that change while it
# is open. The cells were added and sized before it opened (the clock
# buffers in another session): the second run of this stage left the 66
# new nets without guides, and the detailed router left them open. Each
# listed net is therefore disconnected from its pins and connected again
# inside it; a net without guides, which a reconnection did not bring in
# (seen on the third run), is made again inside it under its own name.
proc pin_count {net} { return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] }
source $::env(COMPLEX_DIR)/route_layers.tcl
global_route -start_incremental
set remade 0
dict for {name _} $edited_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set iterms [$net getITerms]
  if {![llength [$net getGuides]] && ![llength [$net getBTerms]] && [llength $iterms] >= 2} {
    set type [$net getSigType]
    foreach iterm $iterms { $iterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms { $iterm connect $net }
    incr remade
    continue
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco close: $remade nets without guides made again"
global_route -end_incremental -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $reports/${prefix}_congestion.rpt
# no wire above M7, as in detail_route.tcl
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} { odb::dbGuide_destroy $guide }
  }
}
# Every listed net with two pins or more must now have guides.
set unguided {}
dict for {name _} $edited_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [pin_count $net] < 2} continue
  if {![llength [$net getGuides]]} { lappend unguided $name }
}
if {[llength $unguided]} {
  error "eco close: [llength $unguided] nets have no guides after the global route: [lrange $unguided 0 9]"
}
# The session's timing reads the old nets' parasitics and none on the
# new ones; the final stage extracts the new route and reports.
close_report end

# A net whose pin the router finds no access point for (DRT-1231) loses
# its wire and the route runs again in a new session, up to five times;
# if it still fails, the stage stops. On the fifth build the stops were
# tile[7].eject.skid_flit[47] SE in round 0 and core_reset.synchronizer.first
# SI in round 2, both on nets that still had their old wire; routed from
# scratch, both passed.
source $::env(COMPLEX_DIR)/route_session.tcl
if {![route_session::run "eco close" $prefix $build/${prefix}_close.odb [dict keys $edited_nets]]} {
  error "eco close: the route failed"
}
if {![file exists $build/${prefix}_close.odb]} { error "eco close: no database written" }
