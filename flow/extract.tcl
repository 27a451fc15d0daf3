# EXTRACTION
# The kit's rules hold one nominal corner. The slow corner reads the
# extracted capacitance 12% high and the fast corner 12% low, as sign-off
# does, so that the slack here is the one sign-off will see. Cuts take the
# technology LEF's resistances during extraction, because the kit's
# setRC.tcl sets them ten times lower for estimates (flow/layer_rc.tcl puts
# Via1 to Via4 back at the LEF's 20 ohms, the other cuts keep the kit's
# estimate), and the estimate values are restored afterwards.
set kit_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
define_process_corner -ext_model_index 0 X

proc extract_corners {name} {
  set tech [ord::get_db_tech]
  set estimates {}
  dict for {cut ohms} $::kit_cut_resistance {
    set layer [$tech findLayer $cut]
    dict set estimates $cut [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  dict for {cut ohms} $estimates {
    [$tech findLayer $cut] setResistance $ohms
  }

  set nominal $::build/${name}_nominal.spef
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::build/${name}_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $spef
    exec grep -q "^\\*C_UNIT $scale PF\$" $spef
    read_spef -corner $corner $spef
  }
  file delete $nominal
}
