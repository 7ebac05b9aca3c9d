# Views of a partition for the level above, one corner to a session

source flow/scripts/platform.tcl
set out $::env(OUT)
set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)

# size and pins from the floorplan, for linking the level above
if {$corner eq "floorplan"} {
  read_db $out/floorplan.odb
  write_abstract_lef $out/${level}_floorplan.lef
  exit
}

read_db $out/final.odb
if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
  exit
}

set tag [dict get {slow SS fast FF typical TT} $corner]
read_platform_libs $::env(PLACE_VT) $tag $::env(SYNTH_MACROS) ""

# Drivers are left out of the views, because write_timing_model would count a
# port's driving cell into every arc and hide hold at the top.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
read_spef $out/final.spef

write_timing_model -library_name ${level}_$corner $out/views/${level}_$corner.lib
