# One ECO pass on the routed database: repair what the extracted wires still show, then route
# the changes. The stage runs two passes, each on a fresh extraction in a session of its own:
# ECO_IN, ECO_SPEF and ECO_OUT name the databases, ECO_PASS counts from 1 to ECO_PASSES.
# Each pass also reroutes the nets named in the previous routing's marker report.

source flow/scripts/platform.tcl
set out $::env(OUT)
set pass $::env(ECO_PASS)
set last [expr {$pass == $::env(ECO_PASSES)}]
set_thread_count $::env(NUM_CORES)
read_db $out/$::env(ECO_IN)
read_repair_corners $::env(PLACE_VT) $::env(SYNTH_MACROS) [env_or TOP_BLOCK_LIBS ""]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(FLOOR_MAX_LAYER) -clock M4-$::env(FLOOR_MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL*}
source flow/scripts/report.tcl

# Remove buffers and inverters whose outputs reach no pin and no port, until none is left, and
# return the nets that fed them (their wires need routing again on a routed database).
proc remove_dangling_buffers {block} {
  set fed {}
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set input ""
      set output ""
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set input [$term getNet]
        } elseif {[$term isOutputSignal]} {
          set output [$term getNet]
        }
      }
      if {$output ne "" && $output ne "NULL"
          && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      puts "dangling [$master getName] [$inst getName] removed"
      odb::dbInst_destroy $inst
      if {$output ne "" && $output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      if {$input ne "" && $input ne "NULL"} {
        dict set fed [$input getName] $input
      }
      incr removed
    }
  }
  set nets {}
  dict for {name net} $fed {
    if {[$block findNet $name] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Slack on the extracted routes, both corners. The routes are extracted in a session of their
# own: a session that extracted its routes and then edited wires crashed in detailed routing.
proc corner_slack {} {
  set slack {}
  foreach corner {slow fast} {
    lappend slack [lindex [scene_slack $corner max] 0] [lindex [scene_slack $corner min] 0]
  }
  return $slack
}
read_spef -corner slow $out/$::env(ECO_SPEF)
read_spef -corner fast $out/$::env(ECO_SPEF)
# The SDC comes after the parasitics: its port delays count from the register nearest the mean
# clock arrival, chosen when it is read, and without wires that register stood 39 ps before the
# mean at SS on run top-20 (20.6 ps at FF).
set ::clock_tree_built 1
source flow/scripts/repair_sdc.tcl
read_repair_sdc $::env(PLACE_SDC) [env_or ECO_INPUT_MARGINS {0 0}]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Buffers whose outputs drive nothing (left by the placement repair on scan paths that the
# stitching later moved) come out first, and their input nets are routed again.
set block [ord::get_db_block]
set dangling_nets [remove_dangling_buffers $block]

# Nets that the router left with markers lose their wires and are routed again. The router
# writes no report when it ends clean.
set marker_nets {}
set drc_report $out/reports/[expr {$pass == 1 ? "route_drc.rpt" : "eco_drc_[expr {$pass - 1}].rpt"}]
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marker_nets [$net getName] $net
    }
  }
  close $drc
}

set before [corner_slack]
lassign $before slow_setup slow_hold fast_setup fast_hold
set slew_pins [sta::max_slew_violation_count]
set fh [open $out/reports/eco_summary.txt [expr {$pass == 1 ? "w" : "a"}]]
puts $fh [format "pass %d before  setup slow %.1f fast %.1f  hold slow %.1f fast %.1f  slew pins %d  dangling buffers removed %d  nets with markers %d" \
            $pass $slow_setup $fast_setup $slow_hold $fast_hold $slew_pins [llength $dangling_nets] [dict size $marker_nets]]

set worst_setup [expr {min($slow_setup, $fast_setup)}]
set worst_hold [expr {min($slow_hold, $fast_hold)}]
if {$worst_setup >= $::env(ECO_SETUP_MARGIN) && $worst_hold >= $::env(ECO_HOLD_MARGIN) && $slew_pins == 0
    && ![llength $dangling_nets] && ![dict size $marker_nets]} {
  puts $fh "pass $pass: slack within the margins, no slew over the limit and no marker, database unchanged"
  file delete -force $out/reports/eco_drc_$pass.rpt
  close $fh
  write_db $out/$::env(ECO_OUT)
  exit
}

# Placement and masters before the repair, so that only the nets of new, moved or
# resized cells lose their wires.
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

source flow/scripts/grt_capacity.tcl
global_route -start_incremental
# slew and load first: long routed wires of placement buffers exceed the slew limit
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns [env_or ROUTE_REPAIR_TNS $::env(CTS_REPAIR_TNS)] \
  -max_iterations [env_or ROUTE_REPAIR_ITERATIONS 100000] -verbose
# Hold buffers stay off the island buffers' arm nets. On top-38 one at the far end of input119's arm
# took 118.1 ps on the arm's slow edge, on the worst enqueue input path.
set arm_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend arm_nets $net
    }
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
foreach net $arm_nets {
  $net setDoNotTouch 0
}

# Old cells stay put while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before_cells $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Repair buffers on long routed wires can land over the channel arms, which have no rows, as far
# from a legal site as the placement stage allows.
set legalise_args {}
if {[env_or PLACE_MAX_DISPLACEMENT ""] ne ""} {
  lappend legalise_args -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
}
detailed_placement {*}$legalise_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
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
foreach net $dangling_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $marker_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $fh "pass $pass: cells added, moved or resized: $changed, nets rerouted: [dict size $touched]"

global_route -end_incremental -congestion_report_file $out/reports/eco_congestion_$pass.rpt
file delete -force $out/reports/eco_drc_$pass.rpt
detailed_route -output_drc $out/reports/eco_drc_$pass.rpt -droute_end_iter $::env(ROUTE_END_ITER)
global_connect

set markers 0
if {[file exists $out/reports/eco_drc_$pass.rpt]} {
  set drc [open $out/reports/eco_drc_$pass.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts $fh "pass $pass: router markers $markers"
write_db $out/$::env(ECO_OUT)

# slack after the last pass, on a fresh extraction; an earlier pass leaves that to the next one
if {$last} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco.spef
  read_spef -corner slow $out/eco.spef
  read_spef -corner fast $out/eco.spef
  lassign [corner_slack] slow_setup slow_hold fast_setup fast_hold
  puts $fh [format "pass %d after   setup slow %.1f fast %.1f  hold slow %.1f fast %.1f  slew pins %d" \
              $pass $slow_setup $fast_setup $slow_hold $fast_hold [sta::max_slew_violation_count]]
}
close $fh
