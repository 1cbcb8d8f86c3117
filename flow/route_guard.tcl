# Stage script GUARDED_SCRIPT with its detailed routes taking turns with other builds

# Each detailed_route holds an exclusive lock on DETAILED_ROUTE_LOCK while it runs. A flock process
# on a pipe keeps the lock and gives it up when the pipe closes, so it is released also when this
# session dies. Nothing else in the stage waits, and no result depends on the lock.
rename detailed_route detailed_route_alone
proc detailed_route {args} {
  set start [clock seconds]
  set lock [open |[list flock -x $::env(DETAILED_ROUTE_LOCK) sh -c {echo locked; exec cat}] r+]
  if {[gets $lock] ne "locked"} {
    error "detailed route: no lock on $::env(DETAILED_ROUTE_LOCK)"
  }
  puts "detailed route: [expr {[clock seconds] - $start}] s waiting for $::env(DETAILED_ROUTE_LOCK)"
  set failed [catch {detailed_route_alone {*}$args} result options]
  catch {close $lock}
  return -options $options $result
}

source $::env(GUARDED_SCRIPT)
