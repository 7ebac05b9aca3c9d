# Bank pin timing at the top, against the bank registers' mean clock arrival

source flow/scripts/platform.tcl
set_thread_count $::env(BUDGET_THREADS)
read_db $::env(BUDGET_DB)
read_repair_corners $::env(BUDGET_VT) $::env(BUDGET_MACROS) $::env(BUDGET_BANK_LIB)

# parasitics
proc load_parasitics {} {
  global platform
  if {$::env(BUDGET_SPEF) ne ""} {
    read_spef -corner slow $::env(BUDGET_SPEF)
    read_spef -corner fast $::env(BUDGET_SPEF)
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
}

# Estimated wires go in before the SDC picks its reference registers, and again after it, since
# its set_load is timed right only then. The SPEF is read once after the SDC, as the flow does.
if {$::env(BUDGET_SPEF) eq ""} {
  load_parasitics
}
set ::clock_tree_built $::env(BUDGET_PROPAGATED)
read_sdc $::env(BUDGET_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
load_parasitics
sta::find_requireds

set period [get_property [get_clocks core_clk] period]
set setup_uncertainty $::env(BUDGET_SETUP_UNCERTAINTY)
set hold_uncertainty $::env(BUDGET_HOLD_UNCERTAINTY)
set latency [dict create {*}$::env(BUDGET_BANK_LATENCY)]
set out [open $::env(BUDGET_OUT) w]
puts $out "clock_model [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $out "parasitics [expr {$::env(BUDGET_SPEF) ne "" ? "spef" : "placement"}]"
puts $out "period $period"

# {corner value}: the latest or earliest arrival, or required time, of core_clk data at a pin, in ps
proc pin_times {pin side kind} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return $found
  }
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) } [$path tag] -> corner clock]} {
        continue
      }
      if {$clock ne "core_clk"} {
        dict set ::other_clocks $clock 1
        continue
      }
      # a required time is infinite where no check follows the pin
      set time [expr {$kind eq "arrival" ? [$path arrival] : [$path required]}]
      if {abs($time) > 1e-6} {
        continue
      }
      set time [sta::time_sta_ui $time]
      set pick [expr {($side eq "max") == ($kind eq "arrival") ? "max" : "min"}]
      if {[dict exists $found $corner]} {
        set time [tcl::mathfunc::$pick $time [dict get $found $corner]]
      }
      dict set found $corner $time
    }
    $paths finish
  }
  return $found
}

# bank instances and the mean arrival at their registers
set other_clocks {}
set banks {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "qm_bank"} {
    lappend banks $inst
  }
}
if {![llength $banks]} {
  puts $out "error no qm_bank instance in the database"
  close $out
  exit 1
}
foreach inst $banks {
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/core_clk]
  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  foreach corner {slow fast} {
    if {![dict exists $arrival core_clk $corner]} {
      puts $out "error no core_clk arrival at $name/core_clk in the $corner corner"
      continue
    }
    set pin_arrival [sta::time_sta_ui [dict get $arrival core_clk $corner]]
    # With ideal clocks the tree is taken as balanced, so the bank registers see the ideal edge.
    set reference [expr {$::clock_tree_built ? $pin_arrival + [dict get $latency $corner] : 0.0}]
    dict set references $name $corner $reference
    puts $out [format "reference %s %s %.1f %.1f" $name $corner $pin_arrival $reference]
  }
}

# every bank pin against its reference, in ps after the bank registers' mean clock edge
set worst {}
foreach inst $banks {
  set name [get_full_name $inst]
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$port eq "core_clk"} {
      continue
    }
    set group [regsub {\[\d+\]$} $port ""]
    if {$direction eq "input"} {
      set checks [list input_max max arrival slow input_min min arrival fast]
    } else {
      set checks [list output_max max required slow output_min min required fast]
    }
    foreach {check side kind corner} $checks {
      set times [pin_times $pin $side $kind]
      if {![dict exists $times $corner]} {
        puts $out "pin $check [get_full_name $pin] none"
        continue
      }
      set time [dict get $times $corner]
      set reference [dict get $references $name $corner]
      switch $check {
        input_max { set value [expr {$time - $reference}] }
        input_min { set value [expr {$time - $reference}] }
        output_max { set value [expr {$reference + $period - $setup_uncertainty - $time}] }
        output_min { set value [expr {$time - $reference - $hold_uncertainty}] }
      }
      puts $out [format "pin %s %s %.1f" $check [get_full_name $pin] $value]
      set key [list $check $group]
      if {[dict exists $worst $key]} {
        set previous [lindex [dict get $worst $key] 1]
        set later [expr {$check in {input_max output_max output_min}}]
        if {$later ? $value <= $previous : $value >= $previous} {
          continue
        }
      }
      dict set worst $key [list $pin $value $corner]
    }
  }
}

# the path behind each group's worst pin
dict for {key entry} $worst {
  lassign $key check group
  lassign $entry pin value corner
  set delay [expr {[string match *_max $check] ? "max" : "min"}]
  set direction [expr {[string match input_* $check] ? "-to" : "-through"}]
  set ends [find_timing_paths $direction $pin -path_delay $delay -scenes $corner \
              -group_path_count 1 -endpoint_path_count 1]
  set far "-"
  if {[llength $ends]} {
    set path [[lindex $ends 0] path]
    if {$direction eq "-to"} {
      # pins run from the endpoint back to the clock source
      set far [get_full_name [lindex [$path pins] end]]
      foreach path_pin [$path pins] {
        if {[get_property $path_pin is_register_clock]} {
          set far [get_full_name [$path_pin instance]]
          break
        }
      }
    } else {
      set far [get_full_name [$path pin]]
    }
  }
  puts $out "path $check [get_full_name $pin] $far"
}
if {[dict size $other_clocks]} {
  puts $out "other_clocks [dict keys $other_clocks]"
}
puts $out "done"
close $out
