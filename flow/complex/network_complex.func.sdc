# ------------------------------------------------------------------
# network_complex.func.sdc   Functional mode constraints of the complex
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The two clocks are asynchronous and meet only in qualified crossings and
# two-flop synchronizers. Each crossing is held to one core cycle so that data
# has settled before the synchronized request can enable its capture.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Scan enable is low outside the tester's shift.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The queue macro has a typical view only, so it gets 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ------------------------------------------------------------------
# core_clk: off-chip links
# ------------------------------------------------------------------
set link_inputs  [get_ports {link_*_in_word* link_*_in_valid link_*_in_down}]
set link_outputs [get_ports {link_*_out_word* link_*_out_valid link_*_out_down}]
set_input_delay  {*}$core_outside -max 400 $link_inputs
set_input_delay  {*}$core_outside -min 0   $link_inputs
set_output_delay {*}$core_outside -max 400 $link_outputs
set_output_delay {*}$core_outside -min 0   $link_outputs

# ------------------------------------------------------------------
# core_clk: network interface
# ------------------------------------------------------------------
set ni_inputs  [get_ports {ni_*_inject_flit* ni_*_inject_valid ni_*_eject_ready}]
set ni_outputs [get_ports {ni_*_inject_ready ni_*_eject_flit* ni_*_eject_valid}]
set_input_delay  {*}$core_outside -max 450 $ni_inputs
set_input_delay  {*}$core_outside -min 0   $ni_inputs
set_output_delay {*}$core_outside -max 450 $ni_outputs
set_output_delay {*}$core_outside -min 0   $ni_outputs

# ------------------------------------------------------------------
# core_clk: scan
# ------------------------------------------------------------------
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 77} {incr chain} {
  if {$chain % 9 == 8 || $chain == 76} {
    lappend ring_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay  {*}$core_outside -max 400 [concat $core_scan_in [get_ports scan_en]]
set_input_delay  {*}$core_outside -min 0   [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ------------------------------------------------------------------
# ring_clk: register ring and its scan chains
# ------------------------------------------------------------------
set ring_inputs  [get_ports {ring_cmd_valid ring_cmd_write ring_cmd_target* ring_cmd_addr* ring_cmd_wdata*}]
set ring_outputs [get_ports {ring_cmd_ready ring_rsp_*}]
set_input_delay  {*}$ring_outside -max 4000 [concat $ring_inputs $ring_scan_in]
set_input_delay  {*}$ring_outside -min 0    [concat $ring_inputs $ring_scan_in]
set_output_delay {*}$ring_outside -max 4000 [concat $ring_outputs $ring_scan_out]
set_output_delay {*}$ring_outside -min 0    [concat $ring_outputs $ring_scan_out]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Both resets are asynchronous at the ports and enter two-flop synchronizers,
# so each is bounded to 40% of its own clock period instead of a port budget.
# The zero input delay only names the clock of the port. It is set against
# the clock's ideal edge: against the mean arrival, the reference register's
# latency (582 ps at SS on the clock-tree database) would count inside the
# 400 ps bound, which -ignore_clock_latency does not take out of an input
# delay.
set_input_delay  -clock core_clk 0 [get_ports core_rst_n]
set_input_delay  -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 400  -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer resolves the arrival time, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
