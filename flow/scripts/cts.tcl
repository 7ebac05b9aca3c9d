# Clock tree of one level, then repair at the slow and fast corners with the tree built

source flow/scripts/platform.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_CORES)
read_db $out/place.odb
read_repair_corners $::env(PLACE_VT) $::env(SYNTH_MACROS) [env_or TOP_BLOCK_LIBS ""]
read_sdc $::env(PLACE_SDC)
set block [ord::get_db_block]

# Scan enable and test mode stay free, so that hold repair covers the shift paths.
unset_case_analysis [get_ports {scan_en test_mode}]

# parasitics estimate, the tree on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(FLOOR_MAX_LAYER) -clock M4-$::env(FLOOR_MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL*}

# The SRAM clock pins come off before the tree, which would otherwise put the
# macros on a tree of their own, clocked well before the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_pins $pin [$pin getNet]
  $pin disconnect
}

# The bank root gates come off as well, and each is moved beside its bank's
# clock pin. They get a trunk of their own after the tree, so that the bank's
# registers, behind its own insertion delay, see the top registers' arrival.
set bank_gates {}
if {[info exists ::env(CTS_BANK_GATES)]} {
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![string match $::env(CTS_BANK_GATES) [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set clock_root [$pin getNet]
    $pin disconnect
    lappend bank_gates $inst
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        set box [$term getBBox]
      }
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {[$box xMin] < $middle_x ? [$box xMax] + 2000 : [$box xMin] - 2000 - $width}]
    set y [expr {[$box yMin] < $middle_y ? [$box yMax] + 1000 : [$box yMin] - 1000 - $height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# The tree builder finds no layout master for its dummy-load inverter here
# (CTS-0118), so it builds without dummy loads.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# leaf nets below a clock net, with the centre of each leaf driver
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set flops 0
    set buffers 0
    set source ""
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[$term isOutputSignal]} {
        set source $inst
      } elseif {[string match BUF* $name]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match SDFH* $name] && [[$term getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops && !$buffers && $source ne ""} {
      lappend leaves [list $net $source {*}[centre [$source getBBox]]]
    }
  }
  return $leaves
}
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net source leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# A register that the clustering leaves over is hung straight on a branch net,
# where its wire alone can take the slew past the limit. Each one moves to the
# nearest leaf net below that branch.
set moved 0
foreach net [$block getNets] {
  set buffers 0
  set strays {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      continue
    } elseif {[string match clkbuf_* [$inst getName]]} {
      incr buffers
    } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      lappend strays $term
    }
  }
  if {!$buffers || ![llength $strays]} {
    continue
  }
  set leaves [leaf_nets $net]
  foreach term $strays {
    set leaf [nearest_leaf $leaves {*}[centre [$term getBBox]]]
    if {$leaf eq ""} {
      continue
    }
    $term disconnect
    $term connect [lindex $leaf 0]
    incr moved
  }
}
puts "registers moved from branch to leaf nets: $moved"

# Each SRAM is clocked from the leaf of its own ungated tree nearest its clock
# pin, so the macros see the registers' arrival. The macro clock pin is as large
# as a whole cluster, so it gets a copy of the leaf buffer on the same input net
# instead of loading the leaf.
set db [ord::get_db]
set index 0
foreach {pin root} $sram_pins {
  set leaf [nearest_leaf [leaf_nets $root] {*}[centre [$pin getBBox]]]
  if {$leaf eq ""} {
    $pin connect $root
    puts "sram clock [[$pin getInst] getName] on [$root getName]"
    continue
  }
  set source [lindex $leaf 1]
  set master [$source getMaster]
  if {![string match BUF* [$master getName]]} {
    $pin connect [lindex $leaf 0]
    puts "sram clock [[$pin getInst] getName] on [[lindex $leaf 0] getName]"
    continue
  }
  foreach term [$source getITerms] {
    if {[$term isInputSignal]} {
      set branch [$term getNet]
    }
  }
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $branch
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  $pin connect $net
  $buffer setLocation {*}[$source getLocation]
  $buffer setPlacementStatus PLACED
  puts "sram clock [[$pin getInst] getName] on [$net getName] beside [$source getName]"
  incr index
}

# Bank trunk: a buffer at the clock pin and one amid the four gates. Delay
# buffers then go on whichever side is early at the slow corner, behind the
# centre buffer or ahead of the register tree, until the bank registers'
# arrival (pin plus the bank's own latency) meets the top registers' mean.
if {[llength $bank_gates]} {
  proc add_buffer {master name input loads x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    foreach term $loads {
      $term disconnect
      $term connect $net
    }
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $input
      } elseif {[$term isOutputSignal]} {
        $term connect $net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
  }
  proc loads_of {net} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    return $loads
  }

  # bank pins and the bank registers' offset against the top mean, per corner
  proc bank_offsets {bank_pins latencies} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set offsets {}
    dict for {corner mean} $means {
      set sum 0.0
      foreach pin $bank_pins {
        set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
        set sum [expr {$sum + [dict get $arrival core_clk $corner]}]
      }
      set bank [expr {[sta::time_sta_ui [expr {$sum / [llength $bank_pins]}]] + [dict get $latencies $corner]}]
      dict set offsets $corner [list [sta::time_sta_ui $mean] $bank [expr {[sta::time_sta_ui $mean] - $bank}]]
    }
    return $offsets
  }

  set bank_pins {}
  set gate_x 0
  set gate_y 0
  foreach gate $bank_gates {
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        lappend bank_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
    lassign [$gate getLocation] x y
    set gate_x [expr {$gate_x + $x / [llength $bank_gates]}]
    set gate_y [expr {$gate_y + $y / [llength $bank_gates]}]
  }
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set port_x [$port_box xMin]
  set port_y [expr {min(max([$port_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 2000)}]
  set trunk_master [$db findMaster $::env(CTS_TRUNK_BUF)]
  set delay_master [$db findMaster $::env(CTS_DELAY_BUF)]
  set register_loads [loads_of $clock_root]
  set trunk [add_buffer $trunk_master bank_trunk_0 $clock_root {} $port_x $port_y]
  set trunk [add_buffer $trunk_master bank_trunk_1 $trunk {} $gate_x $gate_y]
  foreach gate $bank_gates {
    [$gate findITerm CLK] connect $trunk
  }
  set register_root $clock_root
  if {[llength $register_loads]} {
    set register_root [add_buffer $trunk_master register_root $clock_root $register_loads $port_x $port_y]
  }

  estimate_parasitics -placement
  set latencies $::env(CTS_BANK_LATENCY)
  set offset [lindex [dict get [bank_offsets $bank_pins $latencies] slow] 2]
  puts [format "bank registers against the top mean at the slow corner: %+.1f ps" [expr {-$offset}]]
  set delays 0
  set step 0.0
  while {$delays < $::env(CTS_MAX_DELAYS)} {
    if {$step > 0 && abs($offset) < $step / 2} {
      break
    }
    set count [expr {$step > 0 ? max(1, int(abs($offset) / $step)) : 1}]
    for {set i 0} {$i < $count} {incr i} {
      if {$offset > 0} {
        set trunk [add_buffer $delay_master bank_delay_$delays $trunk [loads_of $trunk] $gate_x $gate_y]
      } else {
        set register_root [add_buffer $delay_master register_delay_$delays $register_root [loads_of $register_root] $port_x $port_y]
      }
      incr delays
    }
    estimate_parasitics -placement
    set previous $offset
    set offset [lindex [dict get [bank_offsets $bank_pins $latencies] slow] 2]
    set step [expr {abs($offset - $previous) / $count}]
    puts [format "delay buffer %d: bank registers against the top mean %+.1f ps" $delays [expr {-$offset}]]
    if {$previous * $offset < 0} {
      break
    }
  }
}

# legalise the tree buffers
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/reports/cts_skew.txt
report_clock_min_period >> $out/reports/cts_skew.txt

# Port budgets follow the tree: the SDC is read again with the tree built, so
# that its port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair with the tree built
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
source flow/scripts/report.tcl
write_stage_report cts
file delete $out/reports/cts_port_registers.txt
foreach clock [get_clocks *] {
  write_port_register_report cts [get_name $clock]
}

if {[llength $bank_gates]} {
  set fh [open $out/reports/cts_bank_clock.txt w]
  dict for {corner values} [bank_offsets $bank_pins $latencies] {
    lassign $values top bank offset
    puts $fh [format "%-5s top register mean %.1f ps, bank registers %.1f ps (pins plus %.1f), offset %+.1f ps" \
                $corner $top $bank [dict get $latencies $corner] [expr {$bank - $top}]]
  }
  foreach pin $bank_pins {
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
    dict for {corner time} [dict get $arrival core_clk] {
      puts $fh [format "%-5s %s %.1f ps" $corner $pin [sta::time_sta_ui $time]]
    }
  }
  close $fh
}

write_db $out/cts.odb
