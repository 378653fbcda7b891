# ------------------------------------------------------------------
# global_route.tcl   Complex global route and routed repair
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(COMPLEX_BUILD)/4_cts.odb

# The routed tile's own metal in its abstract's edge band (abstract.tcl)
source $::env(COMPLEX_DIR)/abstract.tcl
add_band_shapes [[ord::get_db] findMaster router_tile] $::env(COMPLEX_VIEWS)/router_tile_band.txt

# M5 kept out of the tiles' east and west bands (band_obstructions.tcl)
source $::env(COMPLEX_DIR)/band_obstructions.tcl
puts "band obstructions: [llength [add_band_obstructions [ord::get_db_block] M5]] on M5"
set ::clock_tree_built 1
read_sdc $::env(COMPLEX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(COMPLEX_REPORT)
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* ICG*}

# ------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------
# Leaf nets of the register ring's flops are split into local groups
# (clock_leaves.tcl), and the new buffers legalized, before the route.
source $::env(COMPLEX_DIR)/clock_leaves.tcl
detailed_placement -max_displacement {80 40}
global_connect

source $::env(COMPLEX_DIR)/route_layers.tcl

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------
# pin_access stops on rdata_out[0] of tile 0's two queue macros, which
# stands 24 nm from the macro's VSS rail (DRT-0073, no access point), so
# the global router takes the pins' own shapes.
set reports $::env(COMPLEX_BUILD)/reports

# With overflow left after its rounds, the router drops the tree's
# non-default rule from one clock net and starts its rounds again, once
# for each such net, so the rules are taken off before the route.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule "NULL"
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets clock nets"

# Clock nets first. Routed together with the buses, the clock nets of
# the strip detoured round its congestion: their wire capacitance came out
# at 1.31 times the placement estimate that the tree was balanced on, and
# 2 to 3.4 times on the strip's trunk and register-block nets, so that the
# arrival spread at SS grew from 78.2 ps at the clock tree stage to 145.3
# ps here (fourth build, flow of f8907a1). The signal nets are therefore
# taken off their pins while the clock nets are routed alone, and put back
# inside an incremental route, which routes them around the clock wires.
# On the fourth build's clock tree database this gave 83.6 ps at SS and a
# hold slack of -11.5 ps at FF before repair, against 145.3 ps and -84.8
# ps (runs/complex_route_ninth.rst).
set block [ord::get_db_block]
set held {}
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  foreach iterm $iterms { $iterm disconnect }
  lappend held $net $iterms
  incr held_nets
}
puts "signal nets held off their pins for the clock route: $held_nets"
global_route -congestion_iterations 10 -allow_congestion -verbose

# The route goes on with what overflow is left after the rounds, so that
# the detailed router reports where it stays. Each round takes one to two
# minutes here, and the trial routes gained little after the tenth.
global_route -start_incremental
foreach {net iterms} $held {
  foreach iterm $iterms { $iterm connect $net }
}
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/5_1_congestion.rpt
set held {}

estimate_parasitics -global_routing
report_stage routed

# ------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------
# Wires are split at 70 um in the repair stage (repair.tcl) only. Here,
# on global-route parasitics, each new repeater reroutes its nets at once,
# and the split had run 70 minutes without end when it was stopped. Split
# on placement estimates after the route, it found 3,445 nets just over
# 70 um (legalization had moved their ends) and left the new buffers
# unrouted, and the repair after it crashed (signal 11).
repair_design

# An incremental route without -congestion_iterations runs up to 50
# rounds, so the repairs' routes get three.
# Repair buffers a long wire over a tile or a channel at tile height, up
# to 32 um from the nearest row, beyond the legalizer's default reach.
set displacement {80 40}
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion -congestion_iterations 3 -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
# Buffer removal took out long-wire repeaters and left slew misses.
repair_timing -setup -repair_tns 100 -skip_buffer_removal

global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion -congestion_iterations 3 -congestion_report_file $reports/5_1_congestion_timing.rpt

# Hold on routed parasitics. The clock tree stage repairs hold on
# placement parasitics, and the route then left port inputs of the
# network interface and the links 40 to 60 ps short at FF, into registers
# whose clock arrives after the mean arrival that the port budgets count
# from (global route stage of 31df1d1). The kit's hold buffers are freed
# for this repair alone, as in the clock tree stage. The second build met
# hold here at FF (+3.6 ps with a 5 ps margin) and missed it by 19.7 ps
# once routed and extracted, on the tiles' ring outputs into the ring
# master, as the clock spread grew from 106.0 to 131.5 ps. A 20 ps margin
# found 4,654 endpoints in the third build, and since each hold buffer
# reroutes its nets at once on these parasitics, the repair was still
# running after 65 minutes and was stopped. The fourth build, with 5 ps,
# ended at -20.4 ps at FF after extraction.
#
# That repair in fact added no cell in the fourth build or the fifth: its
# first endpoint, the SI pin of tile[6].queue.slot[2].entry[63] at -30.9
# ps at SS (a scan hop from a free leaf to a gated one, 102 ps later,
# with no wire between), was not mended, and the repair stopped there
# (RSZ-0064, 0 buffers). The project's own delay-cell insertion of the
# hold ECO stage (hold_cells.tcl) takes its place: each endpoint under
# the margin at FF or SS gets up to four HB1xp67 cells at its pin, kept
# where setup allows, so that the route carries them from the start and
# the ECO stage only mends what the extracted route leaves. With the clock
# nets routed first the spread here is about 84 ps, so the margin is 10
# ps.
estimate_parasitics -global_routing
source $::env(COMPLEX_DIR)/hold_cells.tcl
global_route -start_incremental
set hold_result [hold_cells::insert 10 10 4 hold_grt_]
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion -congestion_iterations 3 -congestion_report_file $reports/5_1_congestion_hold.rpt

# Setup repair removes buffers, the long-wire ones of the first repair
# among them: on the clock tree of c5aa857 it left the north link's
# repeaters in the margin 190 um apart, and 42 inputs up to 197 ps over
# the 320 ps slew limit. Slew and capacitance are mended last. After the
# delay cells' edits the parasitics are estimated on placement once, or
# repair_design stops with EST-0104 (inconsistent parasitics state; seen
# on the fifth build and on the flow's gcd example).
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion -congestion_iterations 3 -congestion_report_file $reports/5_1_congestion_slew.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage grt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(COMPLEX_BUILD)/5_1_grt.odb
