# Filler, netlist, extraction and final timing of a routed level

source flow/scripts/platform.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_CORES)
read_db $out/$::env(FINAL_IN)
read_repair_corners $::env(PLACE_VT) $::env(SYNTH_MACROS) [env_or TOP_BLOCK_LIBS ""]

# Filler in every gap, then supplies. Each row segment takes the implant of
# its neighbours (DPL-0050 otherwise), so every filler comes in each flavour placed.
set fillers {}
foreach cell $::env(ROUTE_FILL_CELLS) {
  foreach vt $::env(PLACE_VT) {
    lappend fillers [regsub {_[A-Z]+$} $cell _[dict get $vt_tag $vt]]
  }
}
filler_placement [lsort -unique $fillers]

# global_connect skips cells that are not to be touched (ODB-0383), which left the supply pins of
# top-38's 120 island buffers on no net, so they are released for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

# Each corner reads the SPEF for itself, since one read leaves the fast corner off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
# The SDC comes after the parasitics: its port delays count from the register nearest the mean
# clock arrival, chosen when it is read, and without wires that register stood 39 ps before the
# mean at SS on run top-20 (20.6 ps at FF).
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
set_propagated_clock [all_clocks]

source flow/scripts/report.tcl
write_stage_report final
file delete $out/reports/final_port_registers.txt
foreach clock [get_clocks *] {
  write_port_register_report final [get_name $clock]
}
report_clock_skew -digits 1 > $out/reports/final_skew.txt
