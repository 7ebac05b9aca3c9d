# Flat timing of the top with its bank copies, one corner and one mode to a session

source flow/scripts/platform.tcl
set out $::env(FLAT_OUT)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set banks $::env(FLAT_BANKS)
set summary [open $out/summary.txt w]
set started [clock seconds]
proc progress {step} {
  puts "flat timing: $step after [expr {[clock seconds] - $::started}] s"
}

# libraries of the corner
read_platform_libs $::env(FLAT_VT) [dict get {slow SS fast FF} $corner] $::env(FLAT_MACROS) ""

# both levels linked into one netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design revati_qm
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {$cell eq "" || [get_property $cell ref_name] ne "qm_bank" || [get_property $cell is_hierarchical] ne "1"} {
    error "$bank is not a linked qm_bank"
  }
}

# Parasitics, the top first. A block's read merges into the boundary nets
# that the top's read has made, but a later top read would replace them.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt
# Drivers without parasitics whose nets reach no input pin and no output port drive nothing, so
# they time nothing; they are listed here for the report to pass over by name.
set fh [open $out/annotation.txt]
set unloaded [open $out/unloaded.txt w]
set section ""
foreach line [split [read $fh] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  # A top-level port's net carries the port's name, and get_nets takes no port as its object.
  if {[llength [get_ports -quiet $driver]]} {
    set net [get_nets -quiet $driver]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  }
  set loads 0
  if {[llength $net]} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    puts $unloaded $driver
  }
}
close $fh
close $unloaded
progress "netlists and parasitics read"

# constraints as the flow reads them once the tree is built
set ::clock_tree_built 1
read_sdc constraints/revati_qm/$mode.sdc
set_propagated_clock [all_clocks]

# An ICG whose test enable is held at 1 passes no rising edge in OpenSTA, which would leave every
# register behind a gate without a clock in shift mode. scan_en is freed there instead, so the
# functional paths are timed at the shift period as well, a superset of the shift paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
progress "constraints read"

# slack
foreach side {max min} check {setup hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    puts $summary "$check wns $wns tns $tns start none end none"
    continue
  }
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set end [get_full_name [$path_end pin]]
  puts $summary "$check wns $wns tns $tns start $start end $end"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/timing.txt
report_checks -path_delay max -group_path_count 30 -format end >> $out/timing.txt
report_checks -path_delay min -group_path_count 30 -format end >> $out/timing.txt
progress "slack found"

# Clock arrival at every register, then by level. The latency is midway
# between early and late, as the SDC's mean arrival counts it. The figures
# leave out the macros (clock pin clk), as the flow's clock reports do.
set latencies [::clock_arrival::latencies]
proc owner {name} {
  global banks
  foreach bank $banks {
    if {[string match $bank/* $name]} {
      return $bank
    }
  }
  return top
}
set clocked {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    dict set clocked $name 1
    if {[$pin port_name] ne "CLK"} {
      continue
    }
    dict lappend registers [owner $name],$clock $name [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name [$pin instance]]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts $summary "registers [llength [all_registers -clock_pins]] unclocked [llength $unclocked] [lindex $unclocked 0]"
progress "clock arrivals found"

# Port registers, in the fanout of a level's data inputs and the fanin of
# its outputs. The fanout finds the same registers as the path search of the
# flow's port register report, in a fraction of the time. An input carries
# data unless its net is a clock or held by case analysis.
proc carries_data {pin} {
  set leaves [list $pin]
  if {[$pin is_hierarchical]} {
    set leaves {}
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {![$other is_hierarchical]} {
        lappend leaves $other
      }
    }
  }
  set leaf [lindex $leaves 0]
  return [expr {$leaf ne "" && ![sta::is_clock $leaf] && [sta::pin_sim_logic_value $leaf] ni {0 1}}]
}
proc add_port_registers {level pins} {
  global port_registers
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[owner $name] eq $level} {
      dict set port_registers $level $name 1
    }
  }
}
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  set pin [sta::get_port_pin $port]
  if {[carries_data $pin]} {
    lappend inputs $pin
  }
}
add_port_registers top [get_fanout -from $inputs -flat -endpoints_only]
add_port_registers top [get_fanin -to [all_outputs] -flat -startpoints_only]
foreach bank $banks {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[carries_data $pin]} {
      lappend inputs $pin
    }
  }
  add_port_registers $bank [get_fanout -from $inputs -flat -endpoints_only]
  add_port_registers $bank [get_fanin -to $outputs -flat -startpoints_only]
}

progress "port registers found"

# mean, spread and count per level and clock
proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach level [concat top $banks] {
  foreach clock [lsort $clocks] {
    if {![dict exists $registers $level,$clock]} {
      continue
    }
    set arrivals [dict get $registers $level,$clock]
    lassign [stats [dict values $arrivals]] mean
    set ports {}
    if {[dict exists $port_registers $level]} {
      foreach name [dict keys [dict get $port_registers $level]] {
        if {[dict exists $arrivals $name]} {
          lappend ports [dict get $arrivals $name]
        }
      }
    }
    set figures {nan nan nan}
    if {[llength $ports]} {
      set figures [lmap value [stats $ports] {format %.1f $value}]
    }
    lassign $figures port_mean port_min port_max
    puts $summary [format "clock %s %s registers %d mean %.1f ports %d mean %s min %s max %s" \
                     $level $clock [dict size $arrivals] $mean [llength $ports] $port_mean $port_min $port_max]
  }
}

# the registers the SDC's port delays count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  # the reference can be a macro's clock pin, which the register figures leave out
  if {![dict exists $latencies $clock $pin]} {
    error "reference pin [get_full_name $pin] has no latency on $clock"
  }
  set arrival [sta::time_sta_ui [lindex [dict values [dict get $latencies $clock $pin]] 0]]
  puts $summary [format "reference %s %s %s" $clock $label $arrival]
}

puts $summary "done"
close $summary
