# ------------------------------------------------------------------
# hold_cells.tcl   Delay cells in front of hold-failing pins
# ------------------------------------------------------------------
# Sourced by global_route.tcl (on global-route parasitics) and by
# eco_hold.tcl (on the extracted route), with the scenes slow and fast
# defined and the SDC read. Slacks are in the SDC's unit, ps.
#
# hold_cells::insert MARGIN SETUP_MARGIN PER_ENDPOINT PREFIX puts up to
# PER_ENDPOINT delay cells (HB1xp67) in front of each endpoint pin that
# misses MARGIN at FF or SS (see insertion_pin for where). A cell stays only
# where it raises the pin's hold slack and the setup slack through the
# pin at SS keeps SETUP_MARGIN, or was already below it and loses
# nothing. Output ports are counted and left alone. It returns a dict:
# endpoints, ports, inserted, short (pins left under the margin), added
# (the new cells' names) and nets (the nets whose pins changed).
namespace eval hold_cells {
  variable cell_name HB1xp67_ASAP7_75t_R
}

proc hold_cells::pin_slack {pin side scene} {
  set path [lindex [find_timing_paths -path_delay $side -to $pin -scenes $scene] 0]
  if {$path eq ""} { return 1e6 }
  return [get_property $path slack]
}

proc hold_cells::pin_hold {pin} {
  expr {min([pin_slack $pin min [sta::find_scene fast]], [pin_slack $pin min [sta::find_scene slow]])}
}

# Endpoints that miss the margin at either corner, gathered before any
# edit (a path read after an edit is invalid): {name pin|port ...}
proc hold_cells::endpoints {margin} {
  set names {}
  foreach scene [list [sta::find_scene fast] [sta::find_scene slow]] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[sta::Pin_is_top_level_port $pin]} {
        dict set names [get_full_name $pin] port
      } else {
        dict set names [get_full_name $pin] pin
      }
    }
  }
  return $names
}

# The cells go in front of the pin, or in front of the buffer chain that
# drives it alone. A tile's link inputs are fed from the ports through an
# input buffer and a wire buffer, and cells beside the tile's pin edge
# crowd the channel where every link wire enters the tile: on the sixth
# build the hold stage's 751 cells there sent 40 long link nets into
# tile[4] round detours of 550 um in the incremental global route (76 um
# straight), and setup at SS fell to -440 ps. So the point moves back
# through buffers whose output has this pin as its only load, up to the
# first buffer whose input is a port's net.
proc hold_cells::insertion_pin {iterm} {
  for {set step 0} {$step < 4} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUFx|HB[1-4]x)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} break
    if {[[$input getNet] getSigType] ne "SIGNAL"} break
    set iterm $input
  }
  return $iterm
}

proc hold_cells::insert {margin setup_margin per_endpoint prefix} {
  variable cell_name
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} { error "no master $cell_name" }
  set slow [sta::find_scene slow]
  set result [dict create endpoints 0 ports 0 inserted 0 short 0 added {} nets {}]
  set index 0

  set endpoints [endpoints $margin]
  dict set result endpoints [dict size $endpoints]
  dict for {name kind} $endpoints {
    if {$kind eq "port"} { dict incr result ports; continue }
    set pin   [get_pins $name]
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "" || $iterm eq "NULL"} { error "no instance pin $name in the database" }
    set iterm [insertion_pin $iterm]
    for {set n 0} {$n < $per_endpoint} {incr n} {
      set hold [pin_hold $pin]
      if {$hold >= $margin} break
      set setup_before [pin_slack $pin max $slow]

      # one cell between the insertion pin and its net
      set net  [$iterm getNet]
      set box  [$iterm getBBox]
      while {[$block findInst "${prefix}[incr index]"] ne "NULL"} {}
      set cell [odb::dbInst_create $block $master "${prefix}$index"]
      set out  [odb::dbNet_create $block "${prefix}${index}_net"]
      $iterm disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $out
      $iterm connect $out
      $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $cell setPlacementStatus PLACED

      set setup_after [pin_slack $pin max $slow]
      set hold_after  [pin_hold $pin]
      if {$hold_after <= $hold || ($setup_after < $setup_margin && $setup_after < $setup_before)} {
        # the pin back on its net
        $iterm disconnect
        [$cell findITerm A] disconnect
        [$cell findITerm Y] disconnect
        $iterm connect $net
        odb::dbNet_destroy $out
        odb::dbInst_destroy $cell
        break
      }
      dict incr result inserted
      dict lappend result added [$cell getName]
      dict set result nets [$net getName] 1
    }
    if {[pin_hold $pin] < $margin} {
      dict incr result short
      puts [format "hold cells: %s left at %.1f ps" $name [pin_hold $pin]]
    }
  }
  puts [format "hold cells: %d endpoints under the %s ps margin (%d output ports, left alone), %d delay cells, %d pins left short" \
    [dict get $result endpoints] $margin [dict get $result ports] [dict get $result inserted] [dict get $result short]]
  return $result
}
