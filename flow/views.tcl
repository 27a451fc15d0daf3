set build $::env(FLOW_BUILD)
set views $build/views
set design bixbyite_wfs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
file mkdir $views

# LIBRARIES BY CORNER
# The SRAM views of the fast corner are characterized at -55 C, the cells at -40 C.
set cell_libs [dict create \
  slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set sram_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C]

proc read_corner_libs {corner {scene ""}} {
  set files [list [dict get $::cell_libs $corner]]
  foreach macro $::sram_macros {
    lappend files $::sram_dir/lib/${macro}_[dict get $::sram_corners $corner].lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "missing Liberty $file"
    }
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}
