# Hand-off views of one level, one view to a session

source flow/scripts/platform.tcl
set out $::env(OUT)
set level $::env(LEVEL)
set dest $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(NUM_CORES)
read_db $out/final.odb

# abstract for placement and routing above
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $dest/$level.lef
  exit
}

# A corner's own views of the partitions inside, since a session with several corners loaded gives
# the fast view the slow clock-to-output.
proc corner_block_libs {corner} {
  set libs {}
  foreach lib [env_or TOP_BLOCK_LIBS ""] {
    lappend libs [string map [list _slow.lib _$corner.lib] $lib]
  }
  return $libs
}

# timing views
if {$view in {slow fast typical}} {
  set tag [dict get {slow SS fast FF typical TT} $view]
  read_platform_libs $::env(PLACE_VT) $tag $::env(SYNTH_MACROS) [corner_block_libs $view]

  # Drivers are left out, because write_timing_model would count a port's driving cell into every
  # arc and hide hold a level up.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(PLACE_SDC)
  read_spef $out/final.spef
  write_timing_model -library_name ${level}_$view $dest/${level}_$view.lib
  exit
}

# Constraints of one mode as read on the final database. The port delays count from the register
# nearest the mean clock arrival, which is chosen on the extracted wires, and the written SDC names
# that register with -reference_pin, so it needs no script of ours.
read_platform_libs $::env(PLACE_VT) SS $::env(SYNTH_MACROS) [corner_block_libs slow]
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$view.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $dest/${level}_$view.sdc
