# ASAP7 views read in place from the platform

set platform $::env(PLATFORM_DIR)
set vt_tag [dict create LVT L RVT R SLVT SL]

proc platform_libs {vts corner} {
  global platform
  set files {}
  foreach vt $vts {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}

proc read_platform_lefs {vts macros block_lefs} {
  global platform vt_tag
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

proc read_platform_libs {vts corner macros block_libs} {
  global platform
  foreach lib [platform_libs $vts $corner] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach lib $block_libs {
    read_liberty $lib
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Slow and fast corners in one session, so that repair sees setup and hold at
# once. A block's fast view sits beside its slow one.
proc read_repair_corners {vts macros block_libs} {
  global platform
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [platform_libs $vts $tag] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach lib $block_libs {
      read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
    }
  }
}
