# ------------------------------------------------------------------
# repair.tcl   Complex electrical and setup repair
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $::env(COMPLEX_BUILD)/3_1_global.odb
read_sdc $::env(COMPLEX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* ICG*}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------
# The extracted route lumps a long wire's coupling capacitance at its far
# end, so a wire reads about twice the delay and slew that placement's
# estimate gives it. In the second build, link repeaters 130 to 160 um
# apart met the 320 ps slew limit here (188 ps) and missed it by up to
# 210 ps once routed. Wires are split at this length instead.
set max_wire_um 70
repair_design -max_wire_length $max_wire_um

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------
repair_timing -setup -repair_tns 100

# ------------------------------------------------------------------
# Long y links
# ------------------------------------------------------------------
# The y link between the end columns runs in the north margin for the
# north row. The south row's link is split by bit between the strip and
# the spine, because over a queue pair the strip has only M6 for east-west
# wires. Repair places the links' repeaters along a line over the tiles,
# so they are moved into their band here and legalized by detailed
# placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  set net [[$block findBTerm "link_${t}_x_in_word\[0\]"] getNet]
  for {set step 0} {$step < 3 && ![dict exists $tiles $t]} {incr step} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "router_tile"} { dict set tiles $t $inst }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
}
if {[dict size $tiles] != 8} { error "found [dict size $tiles] of 8 tiles" }

# Repeaters from one tile's y_near outputs to the other tile, of the odd
# or the even word bits, valid and down counted as even
proc link_repeaters {tile parity} {
  set found {}
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match y_near_out* $pin]} continue
    set odd [expr {[regexp {word\[([0-9]+)\]} $pin -> bit] && $bit % 2}]
    if {$odd != $parity} continue
    set front [list [$iterm getNet]]
    while {[llength $front]} {
      set net   [lindex $front 0]
      set front [lrange $front 1 end]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          error "[$inst getName] on the y link of [$tile getName] is not a repeater"
        }
        lappend found $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend front [$output getNet] }
        }
      }
    }
  }
  return $found
}

set strip_y  [expr {[[[dict get $tiles 0] getBBox] yMin] - round(3.0 * $dbu)}]
set spine_y  [expr {([[[dict get $tiles 0] getBBox] yMax] + [[[dict get $tiles 7] getBBox] yMin]) / 2}]
set margin_y [expr {([[[dict get $tiles 7] getBBox] yMax] + [$core yMax]) / 2}]
foreach {west east parity band_y} [list \
  0 3 0 $strip_y \
  0 3 1 $spine_y \
  7 4 0 $margin_y \
  7 4 1 $margin_y \
] {
  set moved 0
  foreach tile [list [dict get $tiles $west] [dict get $tiles $east]] {
    foreach inst [link_repeaters $tile $parity] {
      lassign [$inst getLocation] x y
      $inst setLocation $x $band_y
      incr moved
    }
  }
  puts [format "y link of tiles %d and %d, %s bits: %d repeaters moved to y %.3f" $west $east \
    [expr {$parity ? "odd" : "even"}] $moved [expr {$band_y / double($dbu)}]]
}

# The moved repeaters drive longer wires at the ends of each link.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_um

report_worst_slack -max
report_tns
report_design_area

write_db $::env(COMPLEX_BUILD)/3_2_repair.odb
