# Detailed route of one level, only from a global route that met its limits

source flow/scripts/platform.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_CORES)

# Detailed routing costs most of the run, so it starts only from a global
# route that closed timing to within ROUTE_MIN_WNS at both corners.
set fh [open $out/reports/grt_summary.txt]
set summary [read $fh]
close $fh
foreach {line corner setup hold} [regexp -all -inline -line {^(\w+)\s+setup wns\s+(\S+).*hold wns\s+(\S+)} $summary] {
  if {$setup < $::env(ROUTE_MIN_WNS) || $hold < $::env(ROUTE_MIN_WNS)} {
    puts "FAIL  global route left setup $setup ps and hold $hold ps at $corner, limit $::env(ROUTE_MIN_WNS)"
    error "timing not met closely enough to route"
  }
}

read_db $out/grt.odb
set_routing_layers -signal M2-$::env(FLOOR_MAX_LAYER) -clock M4-$::env(FLOOR_MAX_LAYER)
detailed_route \
  -output_drc $out/reports/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER)

# router markers left
set markers 0
if {[file exists $out/reports/route_drc.rpt]} {
  set fh [open $out/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
set fh [open $out/reports/route_summary.txt w]
puts $fh "level $::env(LEVEL) routed"
puts $fh "router markers $markers"
close $fh

write_db $out/route.odb
