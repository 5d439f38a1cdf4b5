# Nets on which the detailed router stopped in earlier runs of the ECO and
# closing stages
#
# When a detailed route of these stages stops on a pin without an access
# point among the kept wires (DRT-1231), the session writes the nets named
# there to a file and ends with exit status 3, and make runs the step again,
# which takes those nets' wires off before the same route (flow/flow.mk,
# run_stage). Each such attempt makes every edit of the step again, 12 to
# 25 minutes of work lost per stop. The nets below were named in earlier runs
# of each step on the same input database; each step's route takes their
# wires off in its first attempt, at the point where a later attempt takes
# off the nets that the file names, and so makes the same database as the
# attempt after the last stop did. Later attempts take them off too. A net
# not in the design is reported and skipped: the list then no longer fits
# the database and costs nothing but a reroute, and the retry still takes
# any stop. Sources, by step and round:
# - 7_2_close_func, round 1: close-7 and close-8 (runs/boldo_sce-close-7.rst,
#   runs/boldo_sce-close-8.rst), both on 7_1_eco edcba9bc, where the
#   third attempt gave 7_2_close_func 63c1618b.
# - 7_2_close_fix: the trial in runs/boldo_sce-close-8.rst, on
#   7_2_close_func 63c1618b; its third attempt did not run.
# - 7_1_eco: signoff-20 (runs/boldo_sce-signoff-10.rst), on 7_route
#   546ff3ca: two stops (net285, scan_enable_net013246), then one spacing
#   violation on u_spine/_1446_ that the router's iterations left.
# The close entries name nets of the design before the register port's
# change (commit 54a4b96).
set router_stops {
  7_1_eco {
    route {net285 scan_enable_net013246 u_spine/_1446_}
  }
  7_2_close_func {
    1 {scan_enable_net013124 u_spine/_0148_}
  }
  7_2_close_fix {
    fix {scan_enable_net013244 scan_enable_net013124}
  }
}

# Takes the wires off the listed nets of a step's round and returns those
# nets
proc known_stops {step round} {
  global router_stops
  if {![dict exists $router_stops $step $round]} {
    return {}
  }
  set block [ord::get_db_block]
  set nets {}
  set missing {}
  foreach name [dict get $router_stops $step $round] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend missing $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
  }
  puts "$step: round $round: [llength $nets] nets on which earlier runs' routes stopped lose their wires"
  if {[llength $missing]} {
    puts "$step: round $round: [llength $missing] listed nets are not in the design and were skipped: $missing"
  }
  return $nets
}
