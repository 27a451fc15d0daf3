set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
file mkdir $build/reports $build/logs

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

proc read_stage {name} {
  read_db $::build/$name.odb
  read_sdc constraints/func.sdc
  # WIRE ESTIMATES
  # The kit's values come from small designs with sparse routing. On R17's
  # routed database they put the placement estimate at -1.327 ns setup
  # against -5.432 ns extracted (TNS -47 against -2,660 ns): they take
  # Metal5 at 0.086 fF/um where the extraction gives 0.210, the slow corner
  # without the extraction's 12%, and vias at 2 ohms instead of 20. The
  # values fitted to R17's extraction (flow/rc_fit.py) override them for
  # Metal2 to Metal5 and their vias; with them the same database estimates
  # at -2.599 ns (TNS -930 ns). The rest of the gap is detour.
  source $::platform/setRC.tcl
  source flow/layer_rc.tcl
  if {$name ne "1_synth"} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  }
  set_dont_use $::env(FLOW_DONT_USE)
  set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
}

proc write_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}

# STREET GROUPS
# Cells that a later step adds inside a street (buffers, ties, clock
# cells, spares, decap) join that street's group before legalization, so
# that the exclusive region does not push them out.
proc join_street_groups {} {
  set block [ord::get_db_block]
  set streets {}
  foreach region [$block getRegions] {
    if {![string match street_* [$region getName]]} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend streets [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach street $streets {
      lassign $street x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "street groups: $joined cells joined"
}

# LEGALIZATION
# Buffers that repair drops on a wire over the band must travel past a
# 784 um macro to the nearest free row, further than the legalizer's default
# reach of 100 rows, so the reach is 800 um both ways.
proc legalize {} {
  join_street_groups
  detailed_placement -max_displacement {800 800}
}
