# ------------------------------------------------------------------
# eco.tcl   Router tile threshold swaps on the routed database
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $::env(TILE_BUILD)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* ICG*}

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------
# The swaps judge setup as sign-off does: the functional mode, the slow
# corner alone, parasitics before the SDC. The port budgets count from the
# register nearest the mean clock arrival, and with both corners loaded
# that register was one whose SS arrival lay 14 ps early, so 68 link
# inputs that missed at sign-off by up to 3.5 ps had 10 ps to spare here.
read_spef $::env(TILE_BUILD)/5_2_route.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(TILE_SDC)] router_tile.func.sdc]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------
# The three flavours share every cell's outline and pins, so a swap
# keeps the wiring as it is and only the GDS changes. A detailed route
# after sizing and buffering took out the whole route instead.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Each cell on a path that misses setup by the 5 ps margin moves one
# flavour faster (R to L, L to SL), until no path misses or every cell
# on them is SL. The resizer's own swap crashed on this database.
set faster {R L L SL}
for {set round 1} {$round <= 20} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max 0.005 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} continue
      set inst   [$pin instance]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} continue
      if {[string match {*DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master]} continue
      set target [get_lib_cells -quiet */${stem}[dict get $faster $flavour]]
      if {![llength $target]} continue
      replace_cell $inst [lindex $target 0]
      incr changed
    }
  }
  puts "eco round $round: $changed cells swapped, worst slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
  if {!$changed} break
}

# Each data-path buffer on a path that misses hold at SS by the 3 ps
# margin moves one flavour slower (SL to L, L to R), and back again if a
# path through it then misses setup by the 5 ps margin. Sign-off of the
# routed tile found one link input 14 fs short of its 40 ps hold floor at
# SS behind an SL hold buffer.
set slower {SL L L R}
for {set round 1} {$round <= 10} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay min -slack_max 0.003 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} continue
      set inst   [$pin instance]
      set master [get_property $inst ref_name]
      if {![regexp {^(BUF\S*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
      set target [get_lib_cells -quiet */${stem}[dict get $slower $flavour]]
      if {![llength $target]} continue
      replace_cell $inst [lindex $target 0]
      set setup [get_property [lindex [find_timing_paths -path_delay max -through $pin] 0] slack]
      if {$setup < 0.005} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr changed
      break
    }
  }
  puts "eco hold round $round: $changed buffers slowed, worst hold slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
  if {!$changed} break
}

set swapped 0
foreach inst [$block getInsts] {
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
if {[llength [dict keys $before]] != [llength [$block getInsts]]} { error "the swap removed cells" }
puts "eco swapped $swapped cells"

report_worst_slack -max
report_tns
write_db $::env(TILE_BUILD)/5_3_eco.odb
