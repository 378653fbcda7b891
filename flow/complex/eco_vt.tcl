# ------------------------------------------------------------------
# eco_vt.tcl   Slew misses of the routed closing ECO mended by Vt swaps
# ------------------------------------------------------------------
# Reads the second closing round's routed database, extracts it and times
# it at SS with the SDC. The driver of each net with a pin over the slew
# limit takes a faster flavour of the same cell (R to L to SL): ASAP7's
# flavours share footprint and pins, so the route stands as it is. The
# first flavour that brings the net under the target stays, else the
# fastest under the limit, where the hold at SS through the driver keeps
# the margin; hold at FF is the final stage's report.
#
# On the fifth build the round's buffer beside a scan flop that drives 54
# loads (BUFx4f, chosen on a lumped wire load) left the net at 333.7 ps
# after its route, where the flop alone had given 324.9 ps.
#
# The extraction runs in a session of its own (VT_STEP=extract): the
# extractor drops the router's patches from the database it reads, so a
# database written after it lost them, and sign-off's routing check then
# found some 8,800 corner-spacing misses on M2 to M7 and its lvs check
# wires of the database missing from the GDS.
#
# Inputs (environment): COMPLEX_BUILD, COMPLEX_DIR, PLATFORM_DIR,
# LIBS_SLOW, VT_STEP (extract or swap).  -> 5_7_vt.spef, 5_7_vt.odb
set build $::env(COMPLEX_BUILD)
set reports $build/reports
set slew_target 300
set slew_limit  320
set hold_margin 3

if {$::env(VT_STEP) eq "extract"} {
  read_db $build/5_6_close.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/5_7_vt.spef
  exit
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $build/5_6_close.odb
read_spef $build/5_7_vt.spef
set ::clock_tree_built 1
read_sdc $::env(COMPLEX_DIR)/network_complex.func.sdc
set_propagated_clock [all_clocks]

proc worst {side} { return [expr {1e12 * [sta::worst_slack_cmd $side]}] }
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
proc pin_slack {pin side} {
  set path [lindex [find_timing_paths -path_delay $side -through $pin] 0]
  if {$path eq ""} { return 1e6 }
  return [get_property $path slack]
}
puts [format "eco vt start: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# the faster flavours of a master, nearest first
proc faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem vt]} { return {} }
  set order [dict get {R {L SL} L {SL} SL {}} $vt]
  set found {}
  foreach other $order {
    set cell [get_lib_cells -quiet */${stem}_ASAP7_75t_$other]
    if {$cell ne ""} { lappend found [get_name [lindex $cell 0]] }
  }
  return $found
}

set violators $reports/5_7_slew_before.rpt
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
set swapped 0
set left 0
dict for {name _} $nets {
  set net [get_nets $name]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set before [net_slew $net]
  if {$driver eq ""} { incr left; continue }
  set inst [$driver instance]
  set master [get_property $inst ref_name]
  # the first flavour under the target, else the fastest under the limit
  set chosen ""
  set fallback ""
  foreach flavour [faster $master] {
    replace_cell $inst [lindex [get_lib_cells */$flavour] 0]
    if {[pin_slack $driver min] < $hold_margin} continue
    set slew [net_slew $net]
    if {$slew <= $slew_target} { set chosen $flavour; break }
    if {$slew <= $slew_limit} { set fallback $flavour }
  }
  if {$chosen eq "" && $fallback ne ""} {
    set chosen $fallback
    replace_cell $inst [lindex [get_lib_cells */$chosen] 0]
  }
  if {$chosen eq ""} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    incr left
    puts [format "eco vt: %s (%s, %s) stays at %.1f ps" $name [get_full_name $inst] $master $before]
    continue
  }
  incr swapped
  puts [format "eco vt: %s %s -> %s, %.1f -> %.1f ps" [get_full_name $inst] $master $chosen $before [net_slew $net]]
}
report_check_types -max_slew -violators > $reports/5_7_slew_after.rpt
puts [format "eco vt: %d nets over the limit, %d drivers swapped, %d left; setup %.1f ps, hold %.1f ps" \
  [dict size $nets] $swapped $left [worst max] [worst min]]
write_db $build/5_7_vt.odb
