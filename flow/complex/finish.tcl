# ------------------------------------------------------------------
# finish.tcl   Complex fill, final views and extracted timing
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(COMPLEX_BUILD)/5_7_vt.odb
set ::clock_tree_built 1
read_sdc $::env(COMPLEX_SDC)
source $::env(COMPLEX_REPORT)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
# Fillers only: decap cells placed after routing can break spacing to
# the routed wires.
# The global route stage's M5 obstructions over the tiles' east and west
# bands guided every route; the final database holds no obstruction of
# its own.
source $::env(COMPLEX_DIR)/band_obstructions.tcl
puts "band obstructions: [remove_band_obstructions [ord::get_db_block] M5] taken off M5"

filler_placement {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose
# A grid that leaves instances unconnected is reported here and judged by
# sign-off's grid check; the views are still written, so that the other
# checks run on the same database.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "power grid check failed on $net: $message"
  }
}

# The platform gives M8 and M9 no resistance, which stops a drop analysis
# of the final database (PSM-0021). They take the M7 sheet resistance,
# 0.40 ohm a square at the 0.04 um minimum width, as the own IR check does;
# set_layer_rc stores it in the database's technology.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# The router's patches are dropped by extraction, so the views are
# written first.
set build $::env(COMPLEX_BUILD)
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

report_stage final
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 \
  > $build/reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1 \
  > $build/reports/6_final_hold.rpt
