# Closing ECO on the routed database, after the repair passes. The repairs there judge their own
# changes on estimated wires, and a few pins stay over their limits on the fresh extraction (run
# top-19: 6 drivers over the slew limit, 2 register clock pins over the clock slew limit at TT, and
# setup and hold within 1 ps of zero). Here every decision reads extracted wires, and the work
# comes in steps, each routed and extracted before the next reads it (CLOSE_STEPS): the clock
# leaves and the slew limit first, since they move clock arrivals and delays, then timing, and last
# the threshold flavours alone.

source flow/scripts/platform.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_CORES)
set step $::env(CLOSE_STEP)
read_db $out/$::env(CLOSE_IN)

read_repair_corners $::env(PLACE_VT) $::env(SYNTH_MACROS) [env_or TOP_BLOCK_LIBS ""]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(FLOOR_MAX_LAYER) -clock M4-$::env(FLOOR_MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL*}
source flow/scripts/report.tcl
read_spef -corner slow $out/$::env(CLOSE_SPEF)
read_spef -corner fast $out/$::env(CLOSE_SPEF)
# The SDC comes after the parasitics: its port delays count from the register nearest the mean
# clock arrival, chosen when it is read, and without wires that register stood 39 ps before the
# mean at SS on run top-20 (20.6 ps at FF).
set ::clock_tree_built 1
source flow/scripts/repair_sdc.tcl
read_repair_sdc $::env(PLACE_SDC) [env_or CLOSE_INPUT_MARGINS {0 0}]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup_margin $::env(CLOSE_SETUP_MARGIN)
set hold_margin $::env(CLOSE_HOLD_MARGIN)

# Limits with their margins. The library's 320 ps slew limit is tightened, since the routes of
# resized cells change a little. Pins of the banks and ports have no limit of their own and are
# passed over. The data pins and the clock pins over the limit are listed apart.
set_max_transition $::env(CLOSE_SLEW_LIMIT) [current_design]

proc slew_violators {{clock 0}} {
  global out
  set file $out/reports/close_slew.rpt
  report_check_types -max_slew -violators -corner slow > $file
  set fh [open $file]
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} [read $fh]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port] || [sta::is_clock $pin] != $clock} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  close $fh
  return $pins
}

# Register clock pins over the clock slew limit. The specification's 60 ps holds at TT, and clock
# pins read about 1.1 times their TT slew at SS (94.7 against 86.5 ps on run top-19's worst), so the
# stage judges them at SS against CLOSE_CLOCK_SLEW_LIMIT.
proc clock_violators {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(CLOSE_CLOCK_SLEW_LIMIT)} {
      lappend pins $pin
    }
  }
  return $pins
}

# The instance that drives a pin's net, with the net
proc driver_of {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return {}
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [list [sta::sta_to_db_inst [$driver instance]] $net]
  }
  return {}
}

proc output_iterm {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc sta_pin {term} {
  return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc input_iterm {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return ""
}

proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Larger cells of the same function and threshold voltage, smallest first (BUFx2 to BUFx3 and up)
proc larger_cells {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> function drive fixed vt]} {
    return {}
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name]} {
        continue
      }
      set other_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$other_area > $area} {
        dict set found $name $other_area
      }
    }
  }
  set names {}
  foreach entry [lsort -real -index 1 [lmap {name area} $found {list $name $area}]] {
    lappend names [lindex $entry 0]
  }
  return $names
}

# The first instance above a clock buffer that is not a buffer: its gate, or none at the clock root
proc gate_domain {inst} {
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set inst [lindex [driver_of [sta_pin [input_iterm $inst]]] 0]
  }
  return [expr {$inst eq "" ? "" : [$inst getName]}]
}

# Clock leaf buffers that drive registers: name, gate, centre and arrival at their output per corner
proc window_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set registers 0
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {!$registers || $registers > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[sta_pin $output] vertices] 0] rise 1]
    if {![dict exists $arrival core_clk]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list [$inst getName] [gate_domain $inst] $x $y [dict get $arrival core_clk]]
  }
  return $leaves
}

# registers on paths from the data inputs or to the outputs
proc port_registers {} {
  set registers {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 20000 -endpoint_path_count 1] {
    lappend registers [get_full_name [[$path_end pin] instance]]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 20000 -endpoint_path_count 1] {
    lappend registers [get_full_name [[[[$path_end path] start_path] pin] instance]]
  }
  return [lsort -unique $registers]
}

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

proc corner_slack {} {
  set slack {}
  foreach corner {slow fast} {
    lappend slack [lindex [scene_slack $corner max] 0] [lindex [scene_slack $corner min] 0]
  }
  return $slack
}

set fh [open $out/reports/close_summary.txt [expr {$::env(CLOSE_IN) eq "eco.odb" ? "w" : "a"}]]
lassign [corner_slack] slow_setup slow_hold fast_setup fast_hold
set clock_pins [clock_violators]
set data_pins [slew_violators]
puts $fh [format "$step before  setup slow %.1f fast %.1f  hold slow %.1f fast %.1f  cell pins over %s ps %d, clock pins over %s ps %d" \
            $slow_setup $fast_setup $slow_hold $fast_hold $::env(CLOSE_SLEW_LIMIT) [llength $data_pins] \
            $::env(CLOSE_CLOCK_SLEW_LIMIT) [llength $clock_pins]]

source flow/scripts/grt_capacity.tcl
global_route -start_incremental
# nets that lose a pin without any cell on them changing, rerouted with the changed ones
set rewired_nets {}

if {$step eq "clock"} {
  # Leaf balance on the extracted routes (CLOSE_BALANCE_EARLY). The tree stage balances the leaves
  # on its own wire estimate, and on top-37 the leaves moved by -18.9 to +24.4 ps from the global
  # route to the extracted routes: the ungated register tree came earlier than the gated leaves, and
  # the worst extracted path launched 50.8 ps after its capture. A leaf whose registers come more
  # than CLOSE_BALANCE_EARLY ps before the mean at SS, and whose paths in have less than
  # CLOSE_BALANCE_SETUP ps of setup slack, takes delay cells (CLOSE_SKEW_CELL) ahead of its buffer.
  # The chain is shortened where a register would leave the window, the paths out would lose their
  # setup margin or the paths in would fall below CLOSE_BALANCE_HOLD ps of hold, which the timing
  # step then repairs to its margin.
  # The leaves are judged here, before any edit, and the chains go in at the end of the step: a pin
  # taken off a net drops the net's extracted network from the timing, and on top-38 a trial chain
  # then read a whole branch 54.6 ps early.
  set balance_plan {}
  set not_critical 0
  if {[env_or CLOSE_BALANCE_EARLY ""] ne ""} {
    lassign [::clock_arrival::measure core_clk] clock_name pin_arrivals means
    set leaf_pins {}
    dict for {pin corners} $pin_arrivals {
      lassign [driver_of $pin] inst net
      if {$inst eq "" || ![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      dict lappend leaf_pins [$inst getName] $pin
    }
    # one delay cell's delay at SS and FF (ps)
    lassign $::env(CLOSE_BALANCE_DELAY) delay_slow delay_fast

    proc path_slack {delay_type corner args} {
      set worst 1e6
      foreach path [find_timing_paths {*}$args -path_delay $delay_type -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
      }
      return $worst
    }

    dict for {name pins} $leaf_pins {
      set sum 0.0
      set latest {slow -1e6 fast -1e6}
      foreach pin $pins {
        dict for {corner mean} $means {
          set offset [sta::time_sta_ui [expr {[dict get $pin_arrivals $pin $corner] - $mean}]]
          dict set latest $corner [expr {max([dict get $latest $corner], $offset)}]
          if {$corner eq "slow"} {
            set sum [expr {$sum + $offset}]
          }
        }
      }
      set offset [expr {$sum / [llength $pins]}]
      if {$offset >= -$::env(CLOSE_BALANCE_EARLY)} {
        continue
      }
      set instances [lsort -unique [lmap pin $pins {$pin instance}]]
      set capture [path_slack max slow -to $instances]
      if {$capture >= $::env(CLOSE_BALANCE_SETUP)} {
        incr not_critical
        continue
      }
      set launch [path_slack max slow -from $pins]
      set hold_slow [path_slack min slow -to $instances]
      set hold_fast [path_slack min fast -to $instances]
      set count [expr {min(6, int(-$offset / $delay_slow + 0.5))}]
      while {$count > 0 && ([dict get $latest slow] + $count * $delay_slow > $::env(CLOSE_PORT_WINDOW) - 10
                            || [dict get $latest fast] + $count * $delay_fast > $::env(CLOSE_PORT_WINDOW) - 10
                            || $launch - $count * $delay_slow < $setup_margin
                            || $hold_slow - $count * $delay_slow < $::env(CLOSE_BALANCE_HOLD)
                            || $hold_fast - $count * $delay_fast < $::env(CLOSE_BALANCE_HOLD))} {
        incr count -1
      }
      set figures [format "%+.1f ps, %d registers, latest %+.1f ps, setup in %.1f ps, out %.1f ps, hold %.1f ps at SS and %.1f ps at FF" \
                     $offset [llength $pins] [dict get $latest slow] $capture $launch $hold_slow $hold_fast]
      if {!$count} {
        puts $fh "balance: $name $figures, left"
        continue
      }
      puts $fh "balance: $name $figures, $count delay cells"
      dict set balance_plan $name $count
    }
    puts $fh "balance: $not_critical early leaves with $::env(CLOSE_BALANCE_SETUP) ps or more of setup in, left"
    flush $fh
  }

  # Clock pins over the limit. Where a leaf buffer's registers lie in groups apart (top-19: one
  # queue row's buffer drove eight registers 19 um away and two more 98 um away), the registers
  # over the limit get a buffer of their own beside them, fed from the leaf buffer's input, so that
  # they keep the tree's depth. A leaf whose registers are all over the limit moves onto them.
  set leaves {}
  foreach pin $clock_pins {
    lassign [driver_of $pin] inst net
    if {$inst eq "" || ![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      puts $fh "clock pin [get_full_name $pin] is not on a leaf buffer, left"
      continue
    }
    dict lappend leaves [$inst getName] [sta::sta_to_db_pin $pin]
  }
  set split 0
  set moved 0
  # A leaf that a delay chain ends in is the chain's small delay cell (top-41: clkbuf_balance_539,
  # BUFx4, drove 11 registers over 79 um of wire at 74.5 ps of slew at TT against 60). A leaf or a
  # split copy over the limit that is smaller than CLOSE_LEAF_CELL takes that cell.
  set leaf_master [expr {[env_or CLOSE_LEAF_CELL ""] eq "" ? "" : [[ord::get_db] findMaster $::env(CLOSE_LEAF_CELL)]}]
  proc leaf_size_up {inst leaf_master} {
    set master [$inst getMaster]
    if {$leaf_master eq "" || [$master getWidth] >= [$leaf_master getWidth]} {
      return ""
    }
    $inst swapMaster $leaf_master
    return ", [$master getName] -> [$leaf_master getName]"
  }
  dict for {name far} $leaves {
    set leaf [$block findInst $name]
    set sinks 0
    foreach term [[[output_iterm $leaf] getNet] getITerms] {
      if {[$term isInputSignal]} {
        incr sinks
      }
    }
    set sum_x 0
    set sum_y 0
    foreach term $far {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    if {[llength $far] == $sinks} {
      # Registers in two groups more than CLOSE_LEAF_GAP um apart along the wider axis keep the
      # leaf on the first group and get a copy for the second (top-42: clkbuf_balance_522, moved
      # between two groups 30 um apart, left 91.9 ps at TT on tail_upd_queue[15]).
      set places {}
      foreach term $far {
        lappend places [list $term {*}[[$term getInst] getLocation]]
      }
      set xs [lmap place $places {lindex $place 1}]
      set ys [lmap place $places {lindex $place 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set places [lsort -integer -index $axis $places]
      set gap 0
      set cut 0
      for {set i 1} {$i < [llength $places]} {incr i} {
        set spacing [expr {[lindex $places $i $axis] - [lindex $places [expr {$i - 1}] $axis]}]
        if {$spacing > $gap} {
          set gap $spacing
          set cut $i
        }
      }
      if {[env_or CLOSE_LEAF_GAP ""] eq "" || $gap <= $::env(CLOSE_LEAF_GAP) * $dbu} {
        $leaf setLocation $x $y
        puts $fh "clock leaf $name: all $sinks registers over the limit, moved onto them[leaf_size_up $leaf $leaf_master]"
        incr moved
        continue
      }
      set near [lrange $places 0 [expr {$cut - 1}]]
      set far [lmap place [lrange $places $cut end] {lindex $place 0}]
      set near_x [expr {[tcl::mathop::+ {*}[lmap place $near {lindex $place 1}]] / [llength $near]}]
      set near_y [expr {[tcl::mathop::+ {*}[lmap place $near {lindex $place 2}]] / [llength $near]}]
      $leaf setLocation $near_x $near_y
      puts $fh [format "clock leaf %s: registers in two groups %.1f um apart, on to the first of %d%s" \
                  $name [expr {double($gap) / $dbu}] [llength $near] [leaf_size_up $leaf $leaf_master]]
      incr moved
      set x [expr {[tcl::mathop::+ {*}[lmap place [lrange $places $cut end] {lindex $place 1}]] / [llength $far]}]
      set y [expr {[tcl::mathop::+ {*}[lmap place [lrange $places $cut end] {lindex $place 2}]] / [llength $far]}]
    }
    # names stay unique over repeated clock steps
    set index $split
    while {[$block findInst clkbuf_far_$index] ne "NULL"} {
      incr index
    }
    set sibling [odb::dbInst_create $block [$leaf getMaster] clkbuf_far_$index]
    set net [odb::dbNet_create $block clknet_far_$index]
    $net setSigType CLOCK
    foreach term $far {
      $term disconnect
      $term connect $net
    }
    [input_iterm $sibling] connect [[input_iterm $leaf] getNet]
    [output_iterm $sibling] connect $net
    $sibling setLocation $x $y
    $sibling setPlacementStatus PLACED
    puts $fh "clock leaf $name: [llength $far] of $sinks registers moved to clkbuf_far_$index[leaf_size_up $sibling $leaf_master]"
    incr split
  }

  # Drivers of pins over the slew limit at SS take the next larger cell that brings their net under it.
  # The extracted network of the net stays annotated, so each trial reads the routed wire.
  set resized 0
  set drivers {}
  foreach pin $data_pins {
    lassign [driver_of $pin] inst net
    if {$inst ne ""} {
      dict set drivers [$inst getName] [list $inst $net]
    }
  }
  set arm_buffers 0
  dict for {name driver} $drivers {
    lassign $driver inst net
    set original [[$inst getMaster] getName]
    # The enqueue pin buffers are fixed on their island between fillers, with no room to grow. On
    # top-37 two of them drove arm nets to loads 120 to 157 um away at 402.6 and 305.6 ps. Such a
    # net takes a second buffer (CLOSE_ARM_BUFFER) at its load nearest the island, at the spine's
    # edge, which drives all the loads, so that the island buffer charges the arm alone.
    if {[$inst isDoNotTouch]} {
      set worst [worst_slew $net]
      if {[env_or CLOSE_ARM_BUFFER ""] eq ""} {
        puts $fh [format "slew: %s %s left, fixed, %.1f ps" $name $original $worst]
        continue
      }
      lassign [$inst getLocation] dx dy
      set nearest ""
      set nearest_distance 1e12
      set loads {}
      foreach term [[sta::sta_to_db_net $net] getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        lappend loads [sta_pin $term]
        lassign [[$term getInst] getLocation] lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest [list $lx $ly]
        }
      }
      if {$nearest eq ""} {
        puts $fh [format "slew: %s %s left, fixed, no loads, %.1f ps" $name $original $worst]
        continue
      }
      lassign $nearest lx ly
      # insert_buffer appends a number to the names that it is given, and with -net it refuses a
      # driver that is not to be touched (RSZ-3003), so the buffer takes the loads by name
      set arm [insert_buffer -buffer_cell $::env(CLOSE_ARM_BUFFER) -load_pins $loads \
                 -location [list [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]] -buffer_name arm_ -net_name armnet_]
      puts $fh [format "slew: %s %s fixed, %.1f ps, buffer %s at its nearest load %.1f um away" \
                  $name $original $worst [get_full_name $arm] [expr {double($nearest_distance) / $dbu}]]
      incr arm_buffers
      continue
    }
    foreach larger [larger_cells $inst] {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      if {[worst_slew $net] <= $::env(CLOSE_SLEW_LIMIT)} {
        break
      }
    }
    puts $fh [format "slew: %s %s -> %s, %.1f ps" $name $original [[$inst getMaster] getName] [worst_slew $net]]
    incr resized
  }

  # Port registers later than CLOSE_PORT_WINDOW ps after their clock's mean at either corner go one
  # level up the tree: a copy of their leaf buffer, fed from the input of the buffer that drives the
  # leaf, beside them. On top-31's tree the nonempty registers hung on stock leaves 47 ps after the
  # mean at SS and 64 ps at FF, where the sign-off allows 50. A gate is never passed, and a register
  # moves only where the paths into it keep their setup margin and the paths out of it their hold.
  set window_moves {}
  set rehung 0
  lassign [::clock_arrival::measure core_clk] clock_name clock_pins_arrival clock_means
  foreach register [port_registers] {
    set pin [sta::find_pin $register/CLK]
    if {$pin eq "NULL" || ![dict exists $clock_pins_arrival $pin]} {
      continue
    }
    set late -1e6
    dict for {corner mean} $clock_means {
      set late [expr {max($late, [sta::time_sta_ui [expr {[dict get $clock_pins_arrival $pin $corner] - $mean}]])}]
    }
    if {$late <= $::env(CLOSE_PORT_WINDOW)} {
      continue
    }
    lassign [driver_of $pin] leaf net
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts $fh [format "window: %s %+.1f ps, not on a leaf buffer, left" $register $late]
      continue
    }
    set parent_pin [sta_pin [input_iterm $leaf]]
    lassign [driver_of $parent_pin] parent parent_net
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
      puts $fh [format "window: %s %+.1f ps, leaf %s hangs on no buffer, left" $register $late [$leaf getName]]
      continue
    }
    # the move takes out the parent buffer's delay and its wire to the leaf
    set gain {}
    set upper [dict get [::clock_arrival::at_vertex [lindex [[sta_pin [input_iterm $parent]] vertices] 0] rise 1] core_clk]
    set lower [dict get [::clock_arrival::at_vertex [lindex [$parent_pin vertices] 0] rise 1] core_clk]
    set early 1e6
    dict for {corner mean} $clock_means {
      dict set gain $corner [sta::time_sta_ui [expr {[dict get $lower $corner] - [dict get $upper $corner]}]]
      set offset [sta::time_sta_ui [expr {[dict get $clock_pins_arrival $pin $corner] - $mean}]]
      set early [expr {min($early, $offset - [dict get $gain $corner])}]
    }
    set data_slack 1e6
    foreach data [get_pins -quiet $register/D] {
      foreach path [find_timing_paths -to $data -path_delay max -corner slow] {
        set data_slack [expr {min($data_slack, [sta::time_sta_ui [$path slack]])}]
      }
    }
    set launch_hold 1e6
    foreach corner {slow fast} {
      foreach path [find_timing_paths -from $pin -path_delay min -corner $corner] {
        set launch_hold [expr {min($launch_hold, [sta::time_sta_ui [$path slack]])}]
      }
    }
    if {$early >= -$::env(CLOSE_PORT_WINDOW) && $data_slack - [dict get $gain slow] >= $setup_margin
        && $launch_hold - [dict get $gain fast] >= $hold_margin} {
      dict lappend window_moves [$leaf getName] [list [sta::sta_to_db_pin $pin] $register $late 0]
      continue
    }

    # Where one level up is too early, delay buffers (CLOSE_SKEW_CELL, about CLOSE_SKEW_DELAY ps each
    # at SS) go ahead of the copy until the register sits near the mean at SS.
    set delays [expr {int(round(-([sta::time_sta_ui [expr {[dict get $clock_pins_arrival $pin slow] - [dict get $clock_means slow]}]] - [dict get $gain slow]) / double($::env(CLOSE_SKEW_DELAY))))}]
    set net_gain [expr {[dict get $gain slow] - $delays * $::env(CLOSE_SKEW_DELAY)}]
    if {$delays > 0 && $delays <= 8 && $data_slack - $net_gain >= $setup_margin && $launch_hold - $net_gain >= $hold_margin} {
      dict lappend window_moves [$leaf getName] [list [sta::sta_to_db_pin $pin] $register $late $delays]
      continue
    }

    # One level up is too early (top-30: 127 ps for the nonempty registers, whose leaves hang on the
    # spine's branch), so the register goes to the nearest leaf under the same gate that puts it
    # inside the window at both corners, with the same checks on its paths.
    if {![info exists leaf_arrivals]} {
      set leaf_arrivals [window_leaves]
    }
    set domain [gate_domain $leaf]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set wire {}
    set here [dict get [::clock_arrival::at_vertex [lindex [[sta_pin [output_iterm $leaf]] vertices] 0] rise 1] core_clk]
    dict for {corner time} $here {
      dict set wire $corner [expr {[dict get $clock_pins_arrival $pin $corner] - $time}]
    }
    set best ""
    set best_offset 1e6
    foreach entry $leaf_arrivals {
      lassign $entry other other_domain other_x other_y arrivals
      if {$other eq [$leaf getName] || $other_domain ne $domain
          || abs($other_x - $x) + abs($other_y - $y) > $::env(CLOSE_WINDOW_REACH) * $dbu} {
        continue
      }
      set worst 0.0
      set moved_gain {}
      dict for {corner mean} $clock_means {
        set offset [sta::time_sta_ui [expr {[dict get $arrivals $corner] + [dict get $wire $corner] - $mean}]]
        set worst [expr {max($worst, abs($offset))}]
        dict set moved_gain $corner [expr {[sta::time_sta_ui [expr {[dict get $clock_pins_arrival $pin $corner] - $mean}]] - $offset}]
      }
      if {$worst < $best_offset && $data_slack - [dict get $moved_gain slow] >= $setup_margin
          && $launch_hold - [dict get $moved_gain fast] >= $hold_margin} {
        set best $other
        set best_offset $worst
      }
    }
    if {$best eq "" || $best_offset > $::env(CLOSE_PORT_WINDOW) - 10} {
      puts $fh [format "window: %s %+.1f ps, a level up %+.1f ps, no leaf nearby fits, its setup %.1f ps and hold %.1f ps, left" \
                  $register $late $early $data_slack $launch_hold]
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    $term disconnect
    $term connect [[output_iterm [$block findInst $best]] getNet]
    puts $fh [format "window: %s %+.1f ps, to leaf %s, %.1f ps from the mean" $register $late $best $best_offset]
    incr rehung
  }
  set lifted 0
  dict for {name moves} $window_moves {
    set leaf [$block findInst $name]
    set index 0
    while {[$block findInst clkbuf_window_$index] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_window_$index]
    set net [odb::dbNet_create $block clknet_window_$index]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    set delays 0
    foreach move $moves {
      lassign $move term register late count
      set delays [expr {max($delays, $count)}]
      $term disconnect
      $term connect $net
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      puts $fh [format "window: %s %+.1f ps, to clkbuf_window_%d behind %d delay buffers" $register $late $index $count]
      incr lifted
    }
    set x [expr {$sum_x / [llength $moves]}]
    set y [expr {$sum_y / [llength $moves]}]
    set parent [lindex [driver_of [sta_pin [input_iterm $leaf]]] 0]
    set feed [[input_iterm $parent] getNet]
    for {set i 0} {$i < $delays} {incr i} {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOSE_SKEW_CELL)] clkbuf_window_${index}_delay_$i]
      set delayed [odb::dbNet_create $block clknet_window_${index}_delay_$i]
      $delayed setSigType CLOCK
      [input_iterm $delay] connect $feed
      [output_iterm $delay] connect $delayed
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set feed $delayed
    }
    [input_iterm $copy] connect $feed
    [output_iterm $copy] connect $net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }

  # the balance chains planned above
  set balanced_leaves 0
  set balance_cells 0
  set balance_index 0
  set delay_master [[ord::get_db] findMaster $::env(CLOSE_SKEW_CELL)]
  dict for {name count} $balance_plan {
    set leaf [$block findInst $name]
    set leaf_input [input_iterm $leaf]
    set net [$leaf_input getNet]
    $leaf_input disconnect
    lassign [$leaf getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set index $balance_index
      while {[$block findInst clkbuf_balance_$index] ne "NULL"} {
        incr index
      }
      set cell [odb::dbInst_create $block $delay_master clkbuf_balance_$index]
      set delayed [odb::dbNet_create $block clknet_balance_$index]
      $delayed setSigType CLOCK
      [input_iterm $cell] connect $net
      [output_iterm $cell] connect $delayed
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set net $delayed
      set balance_index [expr {$index + 1}]
      incr balance_cells
    }
    $leaf_input connect $net
    incr balanced_leaves
  }

  puts $fh "clock: leaves delayed $balanced_leaves by $balance_cells cells; leaves split $split, moved $moved; slew drivers resized $resized, arm buffers $arm_buffers; port registers a level up $lifted, to other leaves $rehung"
} elseif {$step eq "budget"} {
  # Bank pins against the budgets that the bank was closed to, counted from the bank registers'
  # mean clock edge (the bank pin's clock arrival plus the bank's own mean latency). The top's
  # timing with the bank's views can pass while a pin misses its budget: on top-43 the bank reset
  # pins hung at the ends of the top registers' reset tree, eight buffers deep (693.5 ps against
  # 550), two output paths began with RVT gates on slow bank edges (573.8 and 462.9 ps against 550
  # and 450), and one write queue pop reached its register 2 ps too early for the hold budget.
  set latency {}
  set report [open $::env(CTS_BANK_REPORT)]
  foreach {line corner mean} [regexp -all -inline -line {^core_clk\s+(\w+)\s+mean\s+([-0-9.]+) ps} [read $report]] {
    dict set latency $corner $mean
  }
  close $report
  lassign $::env(CLOSE_BUDGET_UNCERTAINTY) setup_uncertainty hold_uncertainty
  set period [get_property [get_clocks core_clk] period]
  proc budget_limit {rules port} {
    foreach {pattern limit} $rules {
      if {[string match $pattern $port]} {
        return $limit
      }
    }
    return ""
  }

  # latest or earliest arrival, or required time, of core_clk data at a pin (ps), at one corner
  proc pin_time {pin side kind corner} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
      return $found
    }
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) } [$path tag] -> path_corner clock]
            || $clock ne "core_clk" || $path_corner ne $corner} {
          continue
        }
        set time [expr {$kind eq "arrival" ? [$path arrival] : [$path required]}]
        if {abs($time) > 1e-6} {
          continue
        }
        set time [sta::time_sta_ui $time]
        set later [expr {($side eq "max") == ($kind eq "arrival")}]
        if {$found eq "" || ($later ? $time > $found : $time < $found)} {
          set found $time
        }
      }
      $paths finish
    }
    return $found
  }

  # A pin's figure against its budget: positive is the miss in ps.
  proc budget_miss {pin check} {
    global latency period setup_uncertainty hold_uncertainty
    set bank [get_full_name [$pin instance]]
    set corner [expr {$check in {input_max output_max} ? "slow" : "fast"}]
    set clock_arrival [::clock_arrival::at_vertex [lindex [[get_pins $bank/core_clk] vertices] 0] rise 1]
    set reference [expr {[sta::time_sta_ui [dict get $clock_arrival core_clk $corner]] + [dict get $latency $corner]}]
    set port [get_property $pin lib_pin_name]
    switch $check {
      input_max {
        set time [pin_time $pin max arrival slow]
        set limit [budget_limit $::env(CLOSE_BUDGET_INPUT) $port]
        return [expr {$time eq "" || $limit eq "" ? -1e6 : $time - $reference - $limit}]
      }
      output_max {
        set time [pin_time $pin max required slow]
        set limit [budget_limit $::env(CLOSE_BUDGET_OUTPUT) $port]
        return [expr {$time eq "" || $limit eq "" ? -1e6 : $reference + $period - $setup_uncertainty - $time - $limit}]
      }
      output_min {
        set time [pin_time $pin min required fast]
        return [expr {$time eq "" ? -1e6 : $time - $reference - $hold_uncertainty - $::env(CLOSE_BUDGET_HOLD)}]
      }
    }
  }

  sta::find_requireds
  set misses {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ne $::env(CLOSE_BUDGET_BLOCK)} {
      continue
    }
    foreach pin [get_pins [get_full_name $inst]/*] {
      if {[get_property $pin lib_pin_name] eq "core_clk"} {
        continue
      }
      set checks [expr {[get_property $pin direction] eq "input" ? {input_max} : {output_max output_min}}]
      foreach check $checks {
        set miss [budget_miss $pin $check]
        if {$miss > 0} {
          lappend misses [list $pin $check $miss]
          puts $fh [format "budget: %s %s misses by %.1f ps" [get_full_name $pin] $check $miss]
        }
      }
    }
  }

  # Late inputs: the pins leave their buffer tree and take a driver of their own at its root, the
  # output of the first gate behind the tree's buffers and inverters, with the tree's polarity.
  set roots {}
  foreach miss $misses {
    lassign $miss pin check
    if {$check ne "input_max"} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    set inverted 0
    while 1 {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
        break
      }
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set net [[input_iterm $driver] getNet]
    }
    dict lappend roots [list [$net getName] $inverted] $term
  }
  set index 0
  dict for {key terms} $roots {
    lassign $key root_name inverted
    set root [$block findNet $root_name]
    set master [[ord::get_db] findMaster [lindex $::env(CLOSE_BUDGET_DRIVER) $inverted]]
    set location ""
    foreach candidate [$root getITerms] {
      if {[$candidate isOutputSignal]} {
        set location [[$candidate getInst] getLocation]
      }
    }
    while {[$block findInst budget_$index] ne "NULL"} {
      incr index
    }
    set driver [odb::dbInst_create $block $master budget_$index]
    set net [odb::dbNet_create $block budget_net_$index]
    foreach term $terms {
      lappend rewired_nets [$term getNet]
      $term disconnect
      $term connect $net
    }
    [input_iterm $driver] connect $root
    [output_iterm $driver] connect $net
    $driver setLocation {*}$location
    $driver setPlacementStatus PLACED
    puts $fh "budget: [llength $terms] pins from $root_name on budget_$index ([$master getName])"
  }

  # Late outputs: the slowest LVT or RVT gate on the worst path from the pin takes the SLVT
  # master, until the pin meets its budget.
  foreach miss $misses {
    lassign $miss pin check
    if {$check ne "output_max"} {
      continue
    }
    set tried {}
    for {set round 0} {$round < 20 && [budget_miss $pin output_max] > 0} {incr round} {
      set ends [find_timing_paths -through $pin -path_delay max -corner slow]
      if {![llength $ends]} {
        break
      }
      set pins [[[lindex $ends 0] path] pins]
      set best ""
      set best_delay -1
      set pin_name [get_full_name $pin]
      for {set index 0} {[get_full_name [lindex $pins $index]] ne $pin_name && $index < [llength $pins] - 1} {incr index} {
        set output [lindex $pins $index]
        set input [lindex $pins [expr {$index + 1}]]
        if {[$output instance] ne [$input instance] || [$output is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$output instance]]
        if {[dict exists $tried [$inst getName]]
            || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]
            || [regexp {^(SDF|DFF|ICG)} $base]} {
          continue
        }
        set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
        if {$delay > $best_delay} {
          set best $inst
          set best_delay $delay
          set best_base $base
        }
      }
      if {$best eq ""} {
        break
      }
      dict set tried [$best getName] 1
      set old [[$best getMaster] getName]
      $best swapMaster [[ord::get_db] findMaster ${best_base}_ASAP7_75t_SL]
      sta::find_requireds
      puts $fh "budget: [$best getName] $old -> ${best_base}_ASAP7_75t_SL for [get_full_name $pin]"
    }
    puts $fh [format "budget: %s output_max miss now %.1f ps" [get_full_name $pin] [budget_miss $pin output_max]]
  }

  # Early outputs: a delay cell ahead of the register that the pin reaches soonest.
  foreach miss $misses {
    lassign $miss pin check
    if {$check ne "output_min"} {
      continue
    }
    set ends [find_timing_paths -through $pin -path_delay min -corner fast]
    if {![llength $ends]} {
      continue
    }
    set data [[lindex $ends 0] pin]
    set inst [sta::sta_to_db_inst [$data instance]]
    lassign [$inst getLocation] x y
    set index 0
    while {[$block findInst budget_hold_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $::env(CLOSE_BUDGET_HOLD_CELL) -load_pins [list $data] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name budget_hold_$index -net_name budget_hold_net_$index
    sta::find_requireds
    puts $fh [format "budget: %s output_min miss %.1f ps, delay cell budget_hold_%d at %s, now %.1f ps" \
                [get_full_name $pin] [lindex $miss 2] $index [get_full_name $data] [budget_miss $pin output_min]]
  }
} elseif {$step eq "vt"} {
  # Setup by threshold flavour alone. The three flavours of a cell have the same outline and pins,
  # so a swap keeps every wire and the extraction stays exact. On top-42b the timing step's reroute
  # of 388 nets left 6 endpoints at -7.1 ps that its own sizing had met. Each round takes the worst
  # endpoint under the margin and gives the slowest LVT or RVT gate on its data path the SLVT
  # master. A swap that takes hold through the gate below the hold margin at either corner is undone.
  # Clock buffers keep their flavour, because a faster branch moves every register under it.
  proc hold_through {inst} {
    set worst 1e6
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set pin [sta_pin $term]
      foreach corner {slow fast} {
        foreach path [find_timing_paths -through $pin -path_delay min -corner $corner] {
          set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
      }
    }
    return $worst
  }
  proc stage_delay {pin} {
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$fall > $arrival} {
      set arrival $fall
    }
    return $arrival
  }
  set tried {}
  set left {}
  set swapped 0
  set undone 0
  for {set round 0} {$round < 400} {incr round} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      if {![dict exists $left [get_full_name [$path_end pin]]]} {
        set worst $path_end
        break
      }
    }
    if {$worst eq ""} {
      break
    }
    set endpoint [get_full_name [$worst pin]]
    set slack [sta::time_sta_ui [$worst slack]]

    # slowest gate on the path with an SLVT twin
    set best ""
    set best_delay -1
    set pins [[$worst path] pins]
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set output [lindex $pins $index]
      set input [lindex $pins [expr {$index + 1}]]
      if {[$output instance] ne [$input instance] || [$output is_top_level_port] || [sta::is_clock $output]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$output instance]]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]
          || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base] || [dict exists $tried [$inst getName]]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      set delay [expr {[stage_delay $output] - [stage_delay $input]}]
      if {$delay > $best_delay} {
        set best $inst
        set best_delay $delay
        set best_twin $twin
      }
    }
    if {$best eq ""} {
      puts $fh [format "vt: %s left at %.1f ps, no gate left to swap" $endpoint $slack]
      dict set left $endpoint 1
      continue
    }
    dict set tried [$best getName] 1
    set hold_before [hold_through $best]
    set old_master [$best getMaster]
    $best swapMaster $best_twin
    set hold_after [hold_through $best]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      $best swapMaster $old_master
      incr undone
      puts $fh [format "vt: %s for %s (%.1f ps) undone, hold %.1f to %.1f ps" \
                  [$best getName] $endpoint $slack $hold_before $hold_after]
      continue
    }
    incr swapped
    puts $fh [format "vt: %s %s -> %s for %s (%.1f ps), hold %.1f to %.1f ps" [$best getName] \
                [$old_master getName] [$best_twin getName] $endpoint $slack $hold_before $hold_after]
  }
  puts $fh "vt: gates swapped $swapped, undone $undone, endpoints left [dict size $left]"
} elseif {$step eq "legalise"} {
  # no edits: the cells off the site grid are legalised and rerouted below
} else {
  # Clock buffer inputs over the slew limit are not resized here. Their slew comes from the wire:
  # on top-40 the larger driver (clkbuf_2_3_0_core_clk_regs, BUFx12 to BUFx16f) was legalised
  # again and its 300 um net rerouted with 8.4 kohm in place of 4.6, which put 50 ps more on that
  # branch at FF and 90 ps at SS and failed hold at the page table's port-0 SRAM and setup from the
  # page allocator. Such a net needs a buffer nearer its far loads, in the tree stage.

  # Setup by sizing only: a pin swap leaves its new pin without a node in the extracted network, so
  # the repair reads that pin without its wire
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap,sizeup -skip_last_gasp

  # Endpoints still short of the margin take a later clock, where their registers' own paths and
  # their hold leave room for the buffer's delay (at most CLOSE_SKEW_DELAY): a buffer on the
  # register's clock pin, beside it.
  set skewed 0
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 100 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [$path_end pin]]
  }
  puts $fh "timing: [llength $endpoints] endpoints under the margin after sizing"

  # A later clock must keep the register inside the port register window around its clock's mean
  # arrival: top-22's skew buffer took an enqueue input register from +30 to +54.8 ps at SS, over
  # the sign-off's 50 ps.
  set clock_means {}
  proc window_room {clock_pin} {
    global clock_means
    set room 1e6
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] {
      if {![dict exists $clock_means $clock]} {
        dict set clock_means $clock [lindex [::clock_arrival::measure $clock] 2]
      }
      dict for {corner time} $corners {
        set mean [dict get $clock_means $clock $corner]
        set room [expr {min($room, $::env(CLOSE_PORT_WINDOW) - [sta::time_sta_ui [expr {$time - $mean}]])}]
      }
    }
    return $room
  }
  # each endpoint's paths are found again, since every inserted buffer changes the timing graph
  foreach endpoint $endpoints {
    set data [sta::find_pin $endpoint]
    set slack 1e6
    foreach path [find_timing_paths -to $data -path_delay max -corner slow] {
      set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
    }
    if {$slack >= $setup_margin} {
      continue
    }
    set inst [$data instance]
    set register [get_full_name $inst]
    set clock [sta::find_pin $register/CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set need [expr {$setup_margin - $slack}]
    set launch 1e6
    foreach path [find_timing_paths -from $clock -path_delay max -corner slow] {
      set launch [expr {min($launch, [sta::time_sta_ui [$path slack]])}]
    }
    set hold 1e6
    foreach corner {slow fast} {
      foreach path [find_timing_paths -to $data -path_delay min -corner $corner] {
        set hold [expr {min($hold, [sta::time_sta_ui [$path slack]])}]
      }
    }
    set odb_inst [sta::sta_to_db_inst $inst]
    lassign [$odb_inst getLocation] x y
    set room [window_room $clock]
    if {$launch - $::env(CLOSE_SKEW_DELAY) < $setup_margin || $hold - $::env(CLOSE_SKEW_DELAY) < $hold_margin
        || $room < $::env(CLOSE_SKEW_DELAY)} {
      puts $fh [format "skew: %s needs %.1f ps, its own paths have %.1f ps, its hold %.1f ps and its clock %.1f ps to the window's edge, left" \
                  $register $need $launch $hold $room]
      continue
    }
    set index $skewed
    while {[$block findInst skew_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $::env(CLOSE_SKEW_CELL) -load_pins [list $clock] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name skew_$index -net_name clknet_skew_$index
    puts $fh [format "skew: %s needs %.1f ps (own paths %.1f ps, hold %.1f ps), clock buffer skew_%d" \
                $register $need $launch $hold $index]
    incr skewed
  }

  # Hold repair leaves the island buffers' arm nets alone and gets the island's sites. On top-38 one
  # of its buffers found no row within the repair's own legalisation reach (DPL-0036), and an
  # earlier hold buffer at the far end of an arm took 118.1 ps on the arm's slow edge.
  set arm_nets {}
  foreach inst [$block getInsts] {
    if {[string match port_island_fill_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      set net [[output_iterm $inst] getNet]
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend arm_nets $net
      }
    }
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  foreach net $arm_nets {
    $net setDoNotTouch 0
  }
  puts $fh "timing: arm nets kept out of hold repair [llength $arm_nets]"
  puts $fh "timing: clock buffers for skew $skewed"
}

# A flavour swap moves no cell and changes no pin, so the vt step needs no legalisation or routing.
if {$step ne "vt"} {
  # Old cells stay put while the new, moved and resized ones are legalised. A cell off the site grid
  # is legalised too: on top-38 the clock step moved four leaf buffers onto their registers and then
  # locked them there, since only the master was compared, and the final stage's placement check
  # failed on them (DPL-0006).
  set sites {}
  foreach row [$block getRows] {
    dict set sites [[$row getBBox] yMin] [list [[$row getBBox] xMin] [$row getSpacing]]
  }
  proc on_site {inst} {
    global sites
    lassign [$inst getLocation] x y
    if {![dict exists $sites $y]} {
      return 0
    }
    lassign [dict get $sites $y] x0 pitch
    return [expr {($x - $x0) % $pitch == 0}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before_cells $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        && [on_site $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set legalise_args {}
  if {[env_or PLACE_MAX_DISPLACEMENT ""] ne ""} {
    lappend legalise_args -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
  }
  # On top-37 the timing step's legalisation found no site within that reach for one hold buffer
  # (DPL-0036), and the stage stopped. The island's fillers only keep the placer off the island, so a
  # failed legalisation takes them out and tries again, and then once more with three times the reach.
  if {[catch {detailed_placement {*}$legalise_args} message]} {
    puts $fh "legalise: $message"
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match port_island_fill_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts $fh "legalise: island fillers removed $removed, again"
    if {[catch {detailed_placement {*}$legalise_args} message]} {
      puts $fh "legalise: $message"
      set wide {}
      foreach value [env_or PLACE_MAX_DISPLACEMENT {100 30}] {
        lappend wide [expr {3 * $value}]
      }
      puts $fh "legalise: again with a reach of $wide"
      detailed_placement -max_displacement $wide
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach net $rewired_nets {
    dict set touched [$net getName] $net
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
      incr changed
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $fh "$step: cells added, moved or resized: $changed, nets rerouted: [dict size $touched]"

  # Hold buffers at the channel mouths can leave the incremental route a little over capacity
  # (top-20's timing step stopped here with GRT-0116); the detailed router resolves that.
  global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/close_congestion_$step.rpt
  file delete -force $out/reports/close_drc_$step.rpt
  detailed_route -output_drc $out/reports/close_drc_$step.rpt -droute_end_iter $::env(ROUTE_END_ITER)
  global_connect
  set markers 0
  if {[file exists $out/reports/close_drc_$step.rpt]} {
    set drc [open $out/reports/close_drc_$step.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  puts $fh "$step: router markers $markers"
}
write_db $out/$::env(CLOSE_OUT)

# figures on a fresh extraction, which the next step reads
set spef $out/[file rootname $::env(CLOSE_OUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
lassign [corner_slack] slow_setup slow_hold fast_setup fast_hold
puts $fh [format "$step after   setup slow %.1f fast %.1f  hold slow %.1f fast %.1f  cell pins over %s ps %d, clock pins over %s ps %d" \
            $slow_setup $fast_setup $slow_hold $fast_hold $::env(CLOSE_SLEW_LIMIT) [llength [slew_violators]] \
            $::env(CLOSE_CLOCK_SLEW_LIMIT) [llength [clock_violators]]]
close $fh
