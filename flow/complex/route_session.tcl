# ------------------------------------------------------------------
# route_session.tcl   ECO detailed route in a fresh session
# ------------------------------------------------------------------
# A detailed_route that stops with DRT-1231 (a pin without an access
# point) leaves the router's own state behind in its session, and a second
# detailed_route there routes against the first try's partial wires: on
# the sixth build the hold stage's second try still had 11,667 markers
# after 11 rounds, mostly shorts, where a route without a stop had ended
# with about a hundred. Each try therefore runs in an openroad of its own.
# The ECO stage writes its guided database and calls route_session::run;
# the session reads it, routes, and writes the stage's database. A stop
# lists the pin's net in the access file and ends with status 3, and the
# next try starts with that net's wire removed. The list starts empty at
# each run of a stage.

# ------------------------------------------------------------------
# Caller side
# ------------------------------------------------------------------
if {![info exists ::env(ROUTE_SESSION)]} {
  namespace eval route_session {}

  # label: log prefix; prefix: file prefix in the build folder; out: the
  # database to write; nets: nets that must have a wire after the route
  proc route_session::run {label prefix out nets} {
    set block   [ord::get_db_block]
    set build   $::env(COMPLEX_BUILD)
    set reports $build/reports
    set access  $reports/${prefix}_access_nets.txt
    set guided  $build/${prefix}_guided.odb
    set listing $build/${prefix}_route_nets.txt
    set file [open $listing w]
    puts $file [join $nets \n]
    close $file

    # net names are given anew by each build, so a list left by an earlier
    # run of the stage names other nets: on the seventh build the hold
    # stage took the wires off three nets that the sixth build's stops had
    # named
    file delete $access
    for {set try 1} {$try <= 5} {incr try} {
      # nets named by this run's earlier stops
      if {[file exists $access]} {
        set file [open $access]
        foreach name [split [string trim [read $file]] \n] {
          set net [$block findNet $name]
          if {$name eq "" || $net eq "NULL" || [$net getWire] eq "NULL"} continue
          odb::dbWire_destroy [$net getWire]
          puts "$label: net $name, named by a route stop, loses its wire"
        }
        close $file
      }
      write_db $guided

      set failed [catch {exec env ROUTE_SESSION=1 ROUTE_IN=$guided ROUTE_OUT=$out ROUTE_LABEL=$label \
                            ROUTE_REPORT=$reports/${prefix}_route_drc.rpt ROUTE_ACCESS=$access \
                            ROUTE_NETS=$listing \
                            openroad -exit -no_init -threads [ord::thread_count] \
                            -log $build/logs/${prefix}_route_$try.log \
                            [file join $::env(COMPLEX_DIR) route_session.tcl] >@ stdout 2>@ stderr} \
                     message options]
      if {!$failed} {
        file delete $guided
        return 1
      }
      set code [dict get $options -errorcode]
      if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3} {
        puts "$label: route try $try failed ($message)"
        return 0
      }
      puts "$label: route try $try stopped on a pin without access point"
    }
    return 0
  }
  return
}

# ------------------------------------------------------------------
# Route session
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $::env(ROUTE_IN)
set block [ord::get_db_block]
set label $::env(ROUTE_LABEL)
set_routing_layers -signal M2-M7 -clock M4-M7

utl::teeStringBegin
set failed [catch {detailed_route \
                     -output_drc           $::env(ROUTE_REPORT) \
                     -drc_report_iter_step 4 \
                     -droute_end_iter      16 \
                     -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set listed 0
  foreach {_ pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin_name]] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    set file [open $::env(ROUTE_ACCESS) a]
    puts $file $name
    close $file
    puts "$label: route stopped ($message) at $pin_name; net $name is listed"
    incr listed
  }
  if {$listed} { exit 3 }
  error "$label: the route failed ($message)"
}

# every listed net with two pins or more has a wire
set unrouted {}
set file [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
close $file
if {[llength $unrouted]} {
  error "$label: [llength $unrouted] nets have no wire after the route: [lrange $unrouted 0 9]"
}

source $::env(FLOW_COMMON)/route_markers.tcl
puts "$label: router violations [route_markers $::env(ROUTE_REPORT)]"
write_db $::env(ROUTE_OUT)
