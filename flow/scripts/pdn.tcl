# Taps and power grid of one level

source flow/scripts/platform.tcl
set out $::env(OUT)
set_thread_count $::env(NUM_CORES)
read_db $out/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps are offset so that the pattern is symmetric about the core's centre
# lines, which keeps the mirrored bank copies' straps on one pitch.
proc symmetric_offset {length width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(floor(($length - $pair) / $pitch)) + 1}]
  return [format %.3f [expr {($length - ($count - 1) * $pitch - $pair) / 2.0}]]
}
set core [$block getCoreArea]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set pitch $::env(PDN_STRAP_PITCH)
set m5_offset [symmetric_offset $core_w 0.12 0.072 $pitch]
set m6_offset [symmetric_offset $core_h 0.288 0.096 $pitch]

if {$::env(LEVEL) eq "qm_bank"} {
  # rails, M5 and M6 straps, supply pins on M6
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
} else {
  # rails and M5/M6 straps in the spine and channel, M7 over everything,
  # M8/M9 mesh for the bumps
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $::env(PDN_M7_PITCH) -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $::env(PDN_MESH_PITCH) -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $::env(PDN_MESH_PITCH) -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # pdngen's default via arrays break the deck's cut spacing above M6
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # banks joined from M7 onto their M6 straps
  define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(TOP_BANK_MASTER) \
    -halo {0 0 0 0}
  add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
}

# SRAMs: supply pins on M4 under the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
