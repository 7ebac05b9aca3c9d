# Standard-cell power of one level for each simulated activity window, at the typical corner

source flow/scripts/platform.tcl
set_thread_count $::env(POWER_THREADS)
read_db $::env(POWER_DB)
foreach lib [platform_libs $::env(POWER_VT) TT] {
  read_liberty $lib
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# OpenSTA gives every pin of a clock network its clock's full toggle rate and ignores the simulated
# activity there, which would count a gated-off tree as running. The clocks are therefore virtual,
# and every pin, clock pins too, gets its activity from the dump.
foreach {name period} $::env(POWER_CLOCKS) {
  create_clock -name $name -period $period
}

# macros and partitions, whose power is reported apart from the cells
set macros {}
foreach inst [get_cells *] {
  if {![string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
    lappend macros $inst
  }
}
puts "instances that are no standard cell: [llength $macros]"

foreach {label vcd scope} $::env(POWER_RUNS) {
  read_vcd -scope $scope $vcd
  report_activity_annotation > $::env(POWER_OUT)/$label.annotation.txt
  report_power -digits 6 -format json > $::env(POWER_OUT)/$label.design.json
  if {[llength $macros]} {
    report_power -instances $macros -digits 6 -format json > $::env(POWER_OUT)/$label.macros.json
  } else {
    set empty [open $::env(POWER_OUT)/$label.macros.json w]
    puts $empty {[]}
    close $empty
  }
}
close [open $::env(POWER_OUT)/done w]
