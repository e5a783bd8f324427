# Patch on the routed database: the route of the patched nets

# flow/eco_patch.tcl left the nets whose pins changed without wires and with new guides;
# every other net keeps its wires, and the detailed router routes only what is missing.
# An incremental route can stop with DRT-1231 (a pin without an access point) on a net
# that the patch did not touch. The nets of the pins that it names then lose their wires
# too and the route runs again, at most three times. The error that the router raises
# carries only the message's code, so the pins are read from the router's own report
# lines, which the logger copies into a string as well as to the log. The session reads
# the database alone, without Liberty or constraints, as the ECO's route does.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_6_patch_placed.odb
set block [ord::get_db_block]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_patch_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc patch_route {route_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set report [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set lines {}
  foreach line [split $report "\n"] {
    if {[string match {*ERROR DRT-1231*} $line]} {
      lappend lines $line
    }
  }
  return [list $message [join $lines "\n"]]
}

set attempt 1
while {[llength [set failure [patch_route $route_args]]]} {
  lassign $failure message lines
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error "Patch route: attempt $attempt stopped: $message"
  }
  set cleared {}
  foreach word [regexp -all -inline {\S+/\S+} $lines] {
    set word [string trim $word {.,:;()'"}]
    set inst [$block findInst [join [lrange [split $word /] 0 end-1] /]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [lindex [split $word /] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend cleared [$net getName]
  }
  if {![llength $cleared]} {
    error "Patch route: attempt $attempt stopped with DRT-1231 on no net that could be found: $lines"
  }
  puts "Patch route: attempt $attempt stopped with DRT-1231; wires of $cleared cleared"
  incr attempt
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
