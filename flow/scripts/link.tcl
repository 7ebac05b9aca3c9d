# Synthesized netlist into a database, with the cell counts of the level

source flow/scripts/platform.tcl
set out $::env(OUT)

read_platform_lefs {LVT RVT SLVT} $::env(SYNTH_MACROS) [env_or TOP_LINK_LEFS ""]
read_verilog $out/synth.v
link_design $::env(SYNTH_TOP)

# cell counts
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 blocks 0 buffers 0 ties 0 logic 0]
set area 0.0
set macro_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts total
  if {[$master isBlock]} {
    if {[string match fakeram* $name]} { dict incr counts macros } else { dict incr counts blocks }
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffers
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
}

set fh [open $out/reports/cell_count.txt w]
puts $fh "level $::env(SYNTH_TOP)"
dict for {key value} $counts {
  puts $fh [format "%-12s %7d" $key $value]
}
puts $fh [format "%-12s %10.1f um2" std_area $area]
puts $fh [format "%-12s %10.1f um2" macro_area $macro_area]
close $fh

write_db $out/synth_noscan.odb
