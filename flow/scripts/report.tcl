# Stage summary at both corners: setup and hold, worst and total, in ps

proc scene_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

proc write_stage_report {stage} {
  global out
  set report $out/reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay max -group_path_count 30 -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set fh [open $out/reports/${stage}_summary.txt w]
  puts $fh "level $::env(LEVEL) after $stage"
  foreach corner {slow fast} {
    lassign [scene_slack $corner max] setup_wns setup_tns
    lassign [scene_slack $corner min] hold_wns hold_tns
    puts $fh [format "%-5s setup wns %7.1f tns %9.1f   hold wns %7.1f tns %8.1f" \
                $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]] && ![string match FILL* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts $fh "cells $cells"
  close $fh
}

# Registers on port paths against the mean clock arrival of all registers, per
# corner, since the port budgets count from that mean.
proc write_port_register_report {stage clock} {
  global out
  lassign [::clock_arrival::measure $clock] name pins means
  set port_registers {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 20000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [[$path_end pin] instance]]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 20000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [[[[$path_end path] start_path] pin] instance]]
  }
  set port_registers [lsort -unique $port_registers]
  set fh [open $out/reports/${stage}_port_registers.txt a]
  dict for {corner mean} $means {
    set worst 0.0
    set worst_name ""
    set far 0
    foreach register $port_registers {
      set pin [sta::find_pin $register/CLK]
      if {$pin eq "NULL" || ![dict exists $pins $pin $corner]} {
        continue
      }
      set offset [expr {[sta::time_sta_ui [dict get $pins $pin $corner]] - [sta::time_sta_ui $mean]}]
      if {abs($offset) > 30} {
        incr far
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $register
      }
    }
    puts $fh [format "$name %-6s mean %.1f ps, %d port registers, %d beyond 30 ps, worst %+.1f ps at %s" \
                $corner [sta::time_sta_ui $mean] [llength $port_registers] $far $worst $worst_name]
  }
  close $fh
}
