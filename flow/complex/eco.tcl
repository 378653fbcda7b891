# ------------------------------------------------------------------
# eco.tcl   Complex threshold swaps on the routed database
# ------------------------------------------------------------------
# The three flavours share every cell's outline and pins, so a swap keeps
# the wiring as it is and only the GDS changes.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(COMPLEX_BUILD)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------
# The functional mode, as sign-off judges it, with the parasitics read
# before the SDC so that the port budgets count from the routed tree.
# Both corners share one session, so the register nearest the mean
# arrival is chosen once for both; the margins below allow for that.
read_spef -corner slow $::env(COMPLEX_BUILD)/5_2_route.spef
read_spef -corner fast $::env(COMPLEX_BUILD)/5_2_route.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(COMPLEX_SDC)] network_complex.func.sdc]
set_propagated_clock [all_clocks]

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc slack_ps {scene side} { return [expr {1e12 * [sta::worst_slack_scene $scene $side]}] }
puts [format "eco start: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
  [slack_ps $slow max] [slack_ps $fast min] [slack_ps $slow min]]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------
# Each cell on a path that misses setup at SS by the 10 ps margin moves
# one flavour faster (R to L, L to SL), until no path misses or every
# cell on them is SL. A swap that makes a hold path through the cell miss
# its 3 ps margin at FF is taken back.
# Slacks of paths are in the SDC's unit, ps.
set setup_margin 10
set hold_margin  3
set faster {R L L SL}
proc hold_through {pin} {
  set path [lindex [find_timing_paths -path_delay min -through $pin -scenes fast] 0]
  if {$path eq ""} { return 1e6 }
  return [get_property $path slack]
}
# The cells are gathered first, since a swap or a new search leaves the
# paths of the last search invalid (a path property read after one
# crashed OpenSTA).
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
set setup_cells {^(?!.*DFF)(?!SDF)(?!ICG).*_ASAP7_75t_(R|L)$}
for {set round 1} {$round <= 20} {incr round} {
  set changed 0
  set done {}
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
               -group_path_count 400 -endpoint_path_count 1]
  foreach cells [path_cells $paths $setup_cells] {
    foreach cell $cells {
      lassign $cell name pin_name master
      if {[dict exists $done $name]} continue
      dict set done $name 1
      regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour
      set target [get_lib_cells -quiet */${stem}[dict get $faster $flavour]]
      if {![llength $target]} continue
      set inst [get_cells $name]
      replace_cell $inst [lindex $target 0]
      if {[hold_through [get_pins $pin_name]] < $hold_margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr changed
    }
  }
  puts [format "eco setup round %d: %d cells swapped, setup %.1f ps at SS" $round $changed [slack_ps $slow max]]
  if {!$changed} break
}

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------
# Each data-path buffer on a path that misses hold at FF by the 3 ps
# margin moves one flavour slower (SL to L, L to R), and back again if a
# path through it then misses setup at SS by the 10 ps margin.
set slower {SL L L R}
for {set round 1} {$round <= 10} {incr round} {
  set changed 0
  set paths [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
               -group_path_count 400 -endpoint_path_count 1]
  foreach cells [path_cells $paths {^(BUF|HB)\S*_ASAP7_75t_(SL|L)$}] {
    foreach cell $cells {
      lassign $cell name pin_name master
      regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour
      set target [get_lib_cells -quiet */${stem}[dict get $slower $flavour]]
      if {![llength $target]} continue
      set inst [get_cells $name]
      replace_cell $inst [lindex $target 0]
      set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -through [get_pins $pin_name]] 0] slack]
      if {$setup < $setup_margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr changed
      break
    }
  }
  puts [format "eco hold round %d: %d buffers slowed, hold %.1f ps at FF" $round $changed [slack_ps $fast min]]
  if {!$changed} break
}

# ------------------------------------------------------------------
# Outlines
# ------------------------------------------------------------------
# A swap that adds, removes, moves or reshapes a cell would need a new
# route, so any such change stops the stage.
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
puts [format "eco end: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
  [slack_ps $slow max] [slack_ps $fast min] [slack_ps $slow min]]

write_db $::env(COMPLEX_BUILD)/5_3_eco.odb
