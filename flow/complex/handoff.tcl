# ------------------------------------------------------------------
# handoff.tcl   Hand-off LEF, Liberty and SDC of the complex
# ------------------------------------------------------------------
# HANDOFF_STEP picks the session:
#   model      one corner (HANDOFF_CORNER ss, tt or ff): the timing
#              model, and at ss the abstract LEF            (openroad)
#   sdc        one mode (HANDOFF_MODE func or shift): the SDC with its
#              port delays resolved, and its slacks         (openroad)
#   check      the written SDC on the database: the same    (openroad)
#   read       the written SDC on the netlist               (sta)
set out  $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
if {$step ni {model sdc check read}} { error "handoff: no step $step" }
set corners {ss tt ff}
file mkdir $out/logs

# ------------------------------------------------------------------
# model
# ------------------------------------------------------------------
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
  read_db $::env(HANDOFF_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The parasitics before the SDC, so that the port budgets count from
  # the routed tree.
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1

  # A driving cell would be counted into every arc of the model (about
  # 25 ps at ASAP7), so the model is written without one. The flow SDC
  # leaves scan_en free, so that its arcs are in the model.
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(COMPLEX_DIR)/network_complex.flow.sdc
  set_propagated_clock [all_clocks]

  set lib_file $out/network_complex_$corner.lib
  write_timing_model -library_name network_complex_$corner $lib_file
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {cell\s*\(\s*"?network_complex"?\s*\)} $text]} { error "handoff: $lib_file holds no cell network_complex" }
  set arcs [regexp -all {timing\s*\(\s*\)} $text]
  if {$arcs == 0} { error "handoff: $lib_file holds no timing arc" }
  puts "handoff model $corner: $arcs timing groups"

  if {$corner eq "ss"} {
    set lef_file $out/network_complex.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set file [open $lef_file]
    set text [read $file]
    close $file
    if {![regexp {MACRO network_complex\M} $text]} { error "handoff: $lef_file holds no macro network_complex" }
    set pins  [regexp -all {\n\s*PIN } $text]
    set ports [llength [[ord::get_db_block] getBTerms]]
    if {$pins != $ports} { error "handoff: $lef_file has $pins pins for $ports ports" }
    puts "handoff lef: $pins pins"
  }
  exit
}

# ------------------------------------------------------------------
# sdc, check and read
# ------------------------------------------------------------------
# The project's SDCs take their port delays from procedures of the
# sign-off tool, which other tools lack. OpenROAD reads each one on the
# final database, as sign-off does (so that the macros' clock pins are
# no candidates), and writes it again with every delay resolved
# (-reference_pin at a register clock pin). All three corners are loaded,
# so that the register chosen is the one nearest the mean clock arrival
# at every corner. The written SDC must name none of the tool's
# procedures, give the same slacks in a fresh session on the database,
# and read without a message in plain OpenSTA on the netlist.
set mode $::env(HANDOFF_MODE)
set sdc_file $out/network_complex.$mode.sdc

if {$step ne "read"} { source $::env(PLATFORM_DIR)/liberty_suppressions.tcl }
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
if {$step eq "read"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design network_complex
} else {
  read_db $::env(HANDOFF_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach corner $corners { read_spef -corner $corner $::env(HANDOFF_SPEF) }

proc slack_line {} {
  set figures {}
  foreach side {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_cmd $side]}] [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  }
  return [format "setup %.3f ps (total %.3f ps), hold %.3f ps (total %.3f ps)" {*}$figures]
}

if {$step eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(COMPLEX_DIR)/network_complex.$mode.sdc
  set_propagated_clock [all_clocks]
  set slacks [slack_line]
  puts "handoff sdc $mode: $slacks"
  set file [open $out/logs/$mode.slacks w]
  puts $file $slacks
  close $file
  write_sdc -no_timestamp $sdc_file
  exit
}

set file [open $sdc_file]
set text [read $file]
close $file
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
  if {[string first $word $text] >= 0} { error "handoff: $sdc_file still names $word" }
}
if {[regexp -line {^\s*source\s} $text]} { error "handoff: $sdc_file sources another file" }
if {![regexp {set_input_delay} $text] || ![regexp {set_output_delay} $text]} {
  error "handoff: $sdc_file has no port delays"
}

set messages $out/logs/${mode}_${step}_messages.txt
sta::redirect_file_begin $messages
set failed [catch {read_sdc $sdc_file} message]
sta::redirect_file_end
set file [open $messages]
set said [string trim [read $file]]
close $file
if {$failed} { error "handoff: $sdc_file does not read again: $message" }
if {$said ne ""} { error "handoff: reading $sdc_file again gave messages:\n$said" }

set slacks [slack_line]
puts "handoff $step $mode: $slacks"
if {$step eq "check"} {
  set file [open $out/logs/$mode.slacks]
  set expected [string trim [read $file]]
  close $file
  if {$slacks ne $expected} { error "handoff: $sdc_file gives $slacks, the project's SDC $expected" }
}
