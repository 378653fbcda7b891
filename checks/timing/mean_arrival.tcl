# ------------------------------------------------------------------
# mean_arrival.tcl   Mean clock arrival of the flat complex's registers
# ------------------------------------------------------------------
# A diagnostic, not a check. The SDCs set the port budgets against the
# register whose clock arrival is nearest the mean arrival of all the
# registers that the session sees (at_mean_arrival). Sign-off times the
# complex with the tile's timing views, whose registers it does not see;
# flat timing sees the tiles' registers too. This session reads the flat
# complex at one corner and writes, for each clock, the count and the mean
# arrival of the top's registers and of the tiles' registers, so that the
# two budgets can be compared.
#
# Inputs (environment): TIMING_LIBS, TIMING_TILE_NETLIST,
# TIMING_COMPLEX_NETLIST, TIMING_TILE_SPEF, TIMING_COMPLEX_SPEF,
# TIMING_SDC, TIMING_ROOT, TIMING_RESULTS.
if {[catch {
foreach file [list $::env(TIMING_TILE_NETLIST) $::env(TIMING_COMPLEX_NETLIST) \
                   $::env(TIMING_TILE_SPEF) $::env(TIMING_COMPLEX_SPEF) {*}$::env(TIMING_LIBS)] {
  if {![file isfile $file] || [file size $file] == 0} { error "missing or empty input $file" }
}
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_verilog $::env(TIMING_TILE_NETLIST)
read_verilog $::env(TIMING_COMPLEX_NETLIST)
link_design network_complex

proc spef_header {file key} {
  set channel [open $file]
  set value ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp "^\\*$key\\s+(.*)$" $text -> value]} break
  }
  close $channel
  if {$value eq ""} { error "$file has no *$key line" }
  return [string trim $value {" }]
}
proc read_parasitics {file args} {
  sta::set_path_divider [spef_header $file DIVIDER]
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $::env(TIMING_COMPLEX_SPEF)
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "router_tile"} continue
  lappend tiles [get_full_name $cell]
  read_parasitics $::env(TIMING_TILE_SPEF) -path [get_full_name $cell]
}
if {![llength $tiles]} { error "no router_tile instance" }

set ::clock_tree_built 1
cd $::env(TIMING_ROOT)
source $::env(TIMING_SDC)

set out [open $::env(TIMING_RESULTS) w]
set clocks 0
dict for {clock pins} [::clock_arrival::latencies] {
  set groups {top {} tile {}}
  dict for {pin corners} $pins {
    set where top
    foreach tile $tiles { if {[string first "$tile/" [get_full_name $pin]] == 0} { set where tile; break } }
    dict lappend groups $where [lindex [dict values $corners] 0]
  }
  set all [concat [dict get $groups top] [dict get $groups tile]]
  foreach {name values} [list top [dict get $groups top] tiles [dict get $groups tile] all $all] {
    if {![llength $values]} { error "$clock: no $name register" }
    set line [format "%s\t%s\t%d\t%.1f" $clock $name [llength $values] \
      [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]]
    puts $line
    puts $out $line
  }
  incr clocks
}
close $out
if {!$clocks} { error "no clock reaches a register" }
} message]} {
  puts "mean arrival: $message"
  exit 1
}
