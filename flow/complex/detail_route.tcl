# ------------------------------------------------------------------
# detail_route.tcl   Complex detailed route
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $::env(COMPLEX_BUILD)/5_1_grt.odb

# M8 was named as the global router's top layer only to keep M7 open over
# the tiles; no guide uses it, and the router stops at M7. The router stops
# after 16 rounds, so that a route that does not converge still ends with
# its markers reported.
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(COMPLEX_BUILD)/reports
detailed_route \
  -output_drc           $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter      16 \
  -verbose 1

# markers left by the router
set drc 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set report [open $reports/5_2_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match {violation type*} $line]} { incr drc }
  }
  close $report
}
puts "router violations $drc"

write_db $::env(COMPLEX_BUILD)/5_2_route.odb
