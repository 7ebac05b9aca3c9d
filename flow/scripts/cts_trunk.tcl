# Top-level clock trunk to the bank root gates, sourced by cts.tcl

# The placer puts each west input's buffer beside its loads in the spine, up to 25 um north or
# south of the channel mouth (run top-26: enq1_queue[1] at 24 um, 56 fF on its first global
# route, and the route of the repaired placement then detoured those pins). Before the tree is
# built, each such buffer moves to the spine's west edge level with its pin, so that the pin net
# runs straight along the channel. Legalisation after the tree places it on a row.
proc port_buffers_to_mouth {} {
  global block
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set edge_x [$die xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TOP_BANK_MASTER)} {
      set box [$inst getBBox]
      if {[$box xMax] < $middle_x} {
        set edge_x [expr {max($edge_x, [$box xMax])}]
      }
    }
  }
  set edge_x [expr {$edge_x + 2 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] > [$die xMin]} {
      continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $edge_x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "west input buffers moved to the channel mouth: $moved"
}

# Each root gate comes off the register tree and moves beside its bank's clock
# pin. The gate drives the bank's whole tree, so it is sized up as well: a
# small gate there gave a 257 ps edge at the pin and took 139 ps.
proc trunk_detach_gates {} {
  global block bank_gates clock_root
  port_buffers_to_mouth
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set gate_master [[ord::get_db] findMaster $::env(CTS_BANK_GATE_CELL)]
  foreach inst [$block getInsts] {
    if {![string match $::env(CTS_BANK_GATES) [$inst getName]]} {
      continue
    }
    $inst swapMaster $gate_master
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
  puts "bank root gates off the tree: [llength $bank_gates], as $::env(CTS_BANK_GATE_CELL)"
}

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
  return $buffer
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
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

# The bank's own mean clock arrival at each corner, from its final port register report
proc bank_latencies {report} {
  set fh [open $report]
  set text [read $fh]
  close $fh
  set latencies {}
  foreach {line corner mean} [regexp -all -inline -line {^core_clk\s+(\w+)\s+mean\s+([-0-9.]+) ps} $text] {
    dict set latencies $corner $mean
  }
  if {![dict exists $latencies slow] || ![dict exists $latencies fast]} {
    error "no core_clk mean at both corners in $report"
  }
  puts "bank latency from $report: $latencies"
  return $latencies
}

# The tree builder balances latency with delay buffers (delaybuf_*) ahead of whole subtrees, and
# on top-33 it put five of them ahead of the ungated register tree, which came out 45 ps after the
# gated majority at SS and 64 ps at FF on its late leaves (the nonempty registers, whose outputs
# then missed by 41.5 ps on the global route). The leaf balance does that work per leaf, so these
# buffers come out first and each one's loads go back on its input net.
proc remove_latency_buffers {} {
  global block
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set input [[input_term $inst] getNet]
    set output [output_net $inst]
    foreach term [loads_of $output] {
      $term disconnect
      $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "tree builder's latency buffers removed: $removed"
}

# Branch buffers to their loads. The tree builder left the register tree's second-level buffers
# at the spine's centre, and each drove leaves up to 228 um away on one net (run top-40:
# clkbuf_2_3_0_core_clk_regs at (160.8, 122.0) with nine leaves between y = 185 and 233 um, 316 um
# of wire, 4.6 kohm and 53 fF routed). Its far leaves saw 430 to 440 ps of slew at SS against the
# library's 320, and the branch took 84 to 101 ps of wire delay at FF, which every reroute of the
# net changed. A buffer that drives only clock buffers, and whose farthest load lies more than
# CTS_BRANCH_REACH um away, moves to the standard cell nearest the centroid of its loads, if that
# brings its farthest load nearer. Its input net then carries the first part of the distance with
# one load, so the wire is split into two stages. Legalisation after the tree places it on a row.
proc branch_to_loads {} {
  global block
  set reach [env_or CTS_BRANCH_REACH ""]
  if {$reach eq ""} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set points {}
    set branch 1
    foreach term [loads_of $net] {
      set sink [$term getInst]
      if {![string match BUF* [[$sink getMaster] getName]]} {
        set branch 0
        break
      }
      set box [$sink getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {!$branch || [llength $points] < 2} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far_now 0
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point px py
      set far_now [expr {max($far_now, abs($px - $x) + abs($py - $y))}]
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    if {$far_now <= $limit} {
      continue
    }
    set cx [expr {$sum_x / [llength $points]}]
    set cy [expr {$sum_y / [llength $points]}]
    # the centroid can fall inside a bank or an SRAM, so the target is the nearest standard cell
    set best ""
    set best_distance 1e30
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || $other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      set ox [expr {([$obox xMin] + [$obox xMax]) / 2}]
      set oy [expr {([$obox yMin] + [$obox yMax]) / 2}]
      set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $ox $oy]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best tx ty
    set far_new 0
    foreach point $points {
      lassign $point px py
      set far_new [expr {max($far_new, abs($px - $tx) + abs($py - $ty))}]
    }
    if {$far_new >= $far_now} {
      puts [format "branch buffer %s left, farthest load %.1f um, %.1f um from the centroid's cell" \
              [$inst getName] [expr {double($far_now) / $dbu}] [expr {double($far_new) / $dbu}]]
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int($tx - [$master getWidth] / 2)}] [expr {int($ty - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    puts [format "branch buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f), farthest load %.1f -> %.1f um" \
            [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] \
            [expr {double($far_now) / $dbu}] [expr {double($far_new) / $dbu}]]
    incr moved
  }
  puts "branch buffers moved to their loads: $moved"
}

# Trunk: a buffer at the clock pin and one amid the four gates. Delay buffers
# then go on whichever side is early at the slow corner, behind the centre
# buffer or ahead of the register tree's own root buffer, until the bank
# registers' arrival (pin plus the bank's own latency) meets the top
# registers' mean. The register side's delays sit ahead of its root buffer, so
# that the strong buffer, not a delay cell, drives the wire down the spine.
proc trunk_balance {} {
  global block bank_gates clock_root bank_pins latencies
  set db [ord::get_db]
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
  set trunk [output_net [add_buffer $trunk_master bank_trunk_0 $clock_root {} $port_x $port_y]]
  set trunk [output_net [add_buffer $trunk_master bank_trunk_1 $trunk {} $gate_x $gate_y]]
  foreach gate $bank_gates {
    [$gate findITerm CLK] connect $trunk
  }
  set register_root ""
  if {[llength $register_loads]} {
    set register_root [add_buffer $trunk_master register_root $clock_root $register_loads $port_x $port_y]
  }
  branch_to_loads
  if {[env_or CTS_BALANCE_PERCENTILE ""] ne ""} {
    remove_latency_buffers
    leaf_balance
  }

  estimate_parasitics -placement
  set latencies [bank_latencies $::env(CTS_BANK_REPORT)]
  # The bank registers are set CTS_TRUNK_OFFSET ps after the top mean on estimated wires, because
  # the routed top tree grows more than the trunk and the banks do
  set lag [env_or CTS_TRUNK_OFFSET 0]
  set offset [expr {[lindex [dict get [bank_offsets $bank_pins $latencies] slow] 2] + $lag}]
  puts [format "bank registers against the top mean at the slow corner: %+.1f ps, target %+.1f ps" [expr {$lag - $offset}] $lag]
  set delays 0
  set step 0.0
  while {$delays < $::env(CTS_MAX_DELAYS)} {
    if {$step > 0 && abs($offset) < $step / 2} {
      break
    }
    set count [expr {$step > 0 ? max(1, int(abs($offset) / $step)) : 1}]
    for {set i 0} {$i < $count} {incr i} {
      if {$offset > 0} {
        set trunk [output_net [add_buffer $delay_master bank_delay_$delays $trunk [loads_of $trunk] $gate_x $gate_y]]
      } elseif {$register_root ne ""} {
        set feed [input_term $register_root]
        add_buffer $delay_master register_delay_$delays [$feed getNet] [list $feed] $port_x $port_y
      }
      incr delays
    }
    estimate_parasitics -placement
    set previous $offset
    set offset [expr {[lindex [dict get [bank_offsets $bank_pins $latencies] slow] 2] + $lag}]
    set step [expr {abs($offset - $previous) / $count}]
    puts [format "delay buffer %d: bank registers against the top mean %+.1f ps" $delays [expr {$lag - $offset}]]
    if {$previous * $offset < 0} {
      break
    }
  }
}

proc trunk_report {} {
  global out bank_pins latencies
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

# Leaf balance. With most of the top's registers behind gates, the tree builder's leaves came
# 150 ps apart at SS (run top-26: 364 to 512 ps), and the earliest held the enqueue input
# registers. Every clock net that drives registers or an SRAM, and whose loads arrive on average
# more than CTS_BALANCE_TOLERANCE ps before the CTS_BALANCE_PERCENTILE of all register arrivals,
# gets a chain of delay buffers between its driver and those loads, placed at their centre. A
# gate keeps its chain behind it, so the chain rests with the gate.
#
# The target is taken once, from the tree as built. On top-29 it was taken again in each round,
# rose with the delayed leaves from 454.0 to 477.2 ps, and left the first round's chains short.
#
# A net that clocks a register behind a core_clk input port aims CTS_INPUT_LAG ps later. The
# input delays count from the late arrival of the mean register and the capture clock takes its
# early arrival, so on top-29's routes an enqueue input register 75 ps before the mean (433.5
# against 508.8 ps) lost 75 ps plus the 10% between the derates. The sign-off holds port
# registers within 30 ps of the mean, and the lag keeps inside that.
# Registers reached from the input ports through at least CTS_INPUT_DEPTH cells. The enqueue
# pins reach the skid rows' entry registers through one mux, which leaves the input paths ample
# setup time and only a thin hold margin, so only the deep cones (the row's takes and valid
# flags) aim later.
proc input_registers {} {
  global block
  set depths {}
  set found {}
  set queue {}
  foreach pattern $::env(CTS_INPUT_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend queue [list [$bterm getNet] 0]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    set name [$net getName]
    if {[dict exists $depths $name] && [dict get $depths $name] >= $depth} {
      continue
    }
    dict set depths $name $depth
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        set key [$inst getName]
        if {![dict exists $found $key] || [dict get $found $key] < $depth} {
          dict set found $key $depth
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict filter $found script {name depth} {expr {$depth >= $::env(CTS_INPUT_DEPTH)}}]
}

proc leaf_loads {} {
  global block
  set loads {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set term [sta::sta_to_db_pin $pin]
    dict lappend loads [[$term getNet] getName] [list $term [dict get $corners slow]]
  }
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set term [$inst findITerm clk]
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0] rise 1]
    if {[dict exists $arrival core_clk slow]} {
      dict lappend loads [[$term getNet] getName] [list $term [dict get $arrival core_clk slow]]
    }
  }
  return $loads
}

proc leaf_balance {{rounds 3}} {
  global block balance_target balance_added balance_mean
  set db [ord::get_db]
  set delay_master [$db findMaster $::env(CTS_BALANCE_BUF)]
  set drive_master [$db findMaster $::env(CTS_DELAY_BUF)]
  set tolerance [expr {$::env(CTS_BALANCE_TOLERANCE) * 1e-12}]
  set lag [expr {[env_or CTS_INPUT_LAG 0] * 1e-12}]
  set inputs [input_registers]
  puts "registers behind core_clk inputs: [dict size $inputs]"
  # one buffer of a chain takes about 25 ps at SS on estimated wires (25.6 ps on top-29's tree)
  set step 25e-12
  set added [expr {[info exists balance_added] ? $balance_added : 0}]
  set chained {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set loads [leaf_loads]
    set times {}
    dict for {net entries} $loads {
      foreach entry $entries {
        lappend times [lindex $entry 1]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {![info exists balance_target]} {
      set balance_target [lindex $times [expr {int([llength $times] * $::env(CTS_BALANCE_PERCENTILE) / 100.0)}]]
    } elseif {$round == 1} {
      # A later call follows the registers' mean, which the trunk's delay on the register side moves
      # as a whole (top-32: by 23 ps between the balance and its check after legalisation).
      set balance_target [expr {$balance_target + $mean - $balance_mean}]
    }
    set target $balance_target
    puts [format "balance round %d: registers %.1f to %.1f ps, mean %.1f ps, target %.1f ps, inputs %.1f ps" \
            $round [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}] \
            [expr {$mean * 1e12}] [expr {$target * 1e12}] \
            [expr {($target + $lag) * 1e12}]]

    # step: the mean delay of one buffer in the last round
    if {[dict size $chained]} {
      set sum 0.0
      set count 0
      dict for {net entries} $loads {
        foreach entry $entries {
          lassign $entry term time
          set key [[$term getInst] getName]
          if {[dict exists $chained $key]} {
            lassign [dict get $chained $key] before buffers
            set sum [expr {$sum + ($time - $before) / $buffers}]
            incr count
          }
        }
      }
      if {$count && $sum > 0} {
        set step [expr {$sum / $count}]
      }
      set chained {}
    }

    set groups 0
    dict for {name entries} $loads {
      set net [$block findNet $name]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      # the input registers and the rest, each with its mean arrival and centre
      set groups_of_net {}
      foreach entry $entries {
        lassign $entry term time
        set kind [expr {[dict exists $inputs [[$term getInst] getName]] ? "input" : "other"}]
        lassign [centre [$term getBBox]] x y
        dict lappend groups_of_net $kind [list $term $time $x $y]
      }
      set shortfalls {}
      dict for {kind members} $groups_of_net {
        set sum 0.0
        foreach member $members {
          set sum [expr {$sum + [lindex $member 1]}]
        }
        dict set shortfalls $kind [expr {$target + ($kind eq "input" ? $lag : 0) - $sum / [llength $members]}]
      }

      # A mixed net is delayed as a whole for the rest, and its input registers get a chain of their
      # own for what is left: on top-32 the lag on a whole leaf took the credit registers beside the
      # skid rows 77 ps after the mean, and their paths into the flags missed by 36.5 ps.
      set done 0
      set delayed 0
      foreach kind {other input} {
        if {![dict exists $groups_of_net $kind]} {
          continue
        }
        set shortfall [expr {[dict get $shortfalls $kind] - $done * $step}]
        if {$shortfall <= $tolerance} {
          continue
        }
        set members [expr {$kind eq "other" ? [concat {*}[dict values $groups_of_net]] : [dict get $groups_of_net input]}]
        set terms {}
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          lassign $member term time x y
          lappend terms $term
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {int($sum_x / [llength $members])}]
        set y [expr {int($sum_y / [llength $members])}]
        set count [expr {max(1, int($shortfall / $step + 0.5))}]
        set feed [[lindex $terms 0] getNet]
        for {set i 0} {$i < $count} {incr i} {
          set master [expr {$i == 0 ? $drive_master : $delay_master}]
          # the first buffer drives the loads, and each later one goes in ahead of the last
          set buffer [add_buffer $master balance_$added $feed $terms $x $y]
          incr added
          set terms [list [input_term $buffer]]
        }
        foreach member $members {
          set key [[[lindex $member 0] getInst] getName]
          set before [expr {[dict exists $chained $key] ? [lindex [dict get $chained $key] 1] : 0}]
          dict set chained $key [list [lindex $member 1] [expr {$before + $count}]]
        }
        if {$kind eq "other"} {
          set done $count
        }
        set delayed 1
      }
      if {$delayed} {
        incr groups
      }
    }
    set balance_added $added
    set balance_mean $mean
    puts [format "balance round %d: %d clock nets delayed, %d buffers so far, step %.1f ps" \
            $round $groups $added [expr {$step * 1e12}]]
    if {!$groups} {
      break
    }
  }
}
