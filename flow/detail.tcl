# Detailed routing with retries

# Route in detail on the router's own thread count.
# The router can stop with DRT-1231 on a pin whose net kept its wires beside a change: take the wires off that
# net too and route again, for up to three attempts.
proc route_in_detail {label report log_prefix} {
  set block [ord::get_db_block]
  set_thread_count $::env(ROUTE_THREADS)
  for {set attempt 1} {1} {incr attempt} {
    set log ${log_prefix}_$attempt.log
    if {![catch {tee -file $log "detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)"} result]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $log]]
    if {$attempt == 3 || ![llength $pins]} {
      error $result
    }
    foreach {match pin} $pins {
      set net [[$block findITerm $pin] getNet]
      puts "$label: $pin has no access point, routing [$net getName] again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
