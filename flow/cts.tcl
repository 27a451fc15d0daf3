source flow/setup.tcl
read_stage 3_place
source flow/report.tcl
set block [ord::get_db_block]
set clock_root [[$block findBTerm core_clk] getNet]

# MACRO CLOCK PINS OFF THE TREE
# The SRAMs need their clock ahead of the registers that feed them, so their
# clock pins are taken off core_clk here and get a branch of their own from
# the root once the register tree is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  foreach name {A_CLK A_BIST_CLK} {
    set pin [$macro findITerm $name]
    if {[$pin getNet] ne $clock_root} {
      error "[$macro getName]/$name is not on core_clk"
    }
    $pin disconnect
  }
}

# REGISTER TREE
# Leaves are clustered by eight because the kit's fanout limit of 8 holds on
# clock nets too. Non-default rules are left off, since repair after the
# tree can stop on them (ODB-0445).
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none

# LONG CLOCK WIRES
# The tree builder's last level of u_mbist's gated clock drove seven
# registers spread over 1,259 and 1,507 um, and sign-off read 1,075.9 ps
# (R10) and 1,007.2 ps (R10E) of slew at the typical corner on those 11
# clock pins, against 150 ps. Sink clustering with a 100 um diameter did not
# change those nets. The register tree's wires are buffered to 400 um before
# the macro branch is built, so that the macros' delay cells below see the
# final register arrivals. On R10's placement this put 70 buffers on 40
# nets, left setup after the tree at -0.485 ns, and gave a macro advance of
# 1.821 ns slow and 0.561 ns fast. Run after the macro branch instead, it
# buffered the branch too and the fast advance fell to 0.501 ns.
repair_clock_nets -max_wire_length 400

# MACRO CLOCK BRANCH
# The branch starts at the clock port, beside the register tree's root
# buffer. Sink clustering is left off here, because characterization for a
# second tree in one session fails with it (CTS-0065). Its buffers stand
# 200 um apart: at 100 um, run R14's branch reached the macros 0.478 ns
# ahead of the registers at the fast corner, under the 0.52 ns needed, and
# the delay cells below can only delay a macro. At 200 um the same
# placement gave 1.769 ns slow and 0.570 ns fast, register arrivals
# unchanged.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] macro_clock_root]
$branch_root setLocation [$port_box xMin] [expr {[$port_box yMax] + 20000}]
$branch_root setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block macro_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $clock_root
[$branch_root findITerm X] connect $branch_net
foreach macro $macros {
  [$macro findITerm A_CLK] connect $branch_net
}
clock_tree_synthesis -clk_nets macro_clock -wire_unit 20 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none
legalize

# A_BIST_CLK sits beside A_CLK and joins its net, so that both pins of a
# macro always see one clock.
foreach macro $macros {
  [$macro findITerm A_BIST_CLK] connect [[$macro findITerm A_CLK] getNet]
}

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# MACRO CLOCK ADVANCE
# Each macro is delayed by delay cells in front of its two clock pins, but
# only while it still leads the mean register arrival by more than the
# advance at the slow corner and by more than the fast one's at the fast
# corner. The room at the fast corner is scaled by the ratio of the corners'
# tree delays. The
# cells go in one round at a time, the largest first, and the arrivals are
# measured again after each round.
set advance 1.15
set advance_fast 0.55
proc macro_arrival {macro corner} {
  set pin [get_pins [$macro getName]/A_CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival core_clk $corner]]
}

set delay_count 0
for {set round 0} {$round < 6} {incr round} {
  set target [expr {[mean_clock_arrival core_clk slow] - $advance}]
  set target_fast [expr {[mean_clock_arrival core_clk fast] - $advance_fast}]
  set ratio [expr {[mean_clock_arrival core_clk slow] / [mean_clock_arrival core_clk fast]}]
  set inserted 0
  foreach macro $macros {
    set short [expr {min($target - [macro_arrival $macro slow], \
      $ratio * ($target_fast - [macro_arrival $macro fast]))}]
    if {$short > 0.5} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$short > 0.15} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      continue
    }
    # Into the street that the clock pin faces.
    set box [[$macro findITerm A_CLK] getBBox]
    set x [expr {[$box xMin] > [[$macro getBBox] xMin] + 1000 ? [$box xMax] + 10000 : [$box xMin] - 12000}]
    set name macro_clock_delay_$delay_count
    insert_buffer -buffer_cell $cell \
      -load_pins [get_pins [list [$macro getName]/A_CLK [$macro getName]/A_BIST_CLK]] \
      -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    incr delay_count
    incr inserted
  }
  if {!$inserted} {
    break
  }
  legalize
  estimate_parasitics -placement
}

set report [open $build/reports/4_cts_clock.txt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts $report "register clock arrival (ns)"
foreach clock {core_clk reg_clk} {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set times [lsort -real $times]
    puts $report [format "%-8s %-4s registers %6d  min %6.3f  mean %6.3f  max %6.3f" $clock $corner \
      [llength $times] [lindex $times 0] [mean_clock_arrival $clock $corner] [lindex $times end]]
  }
}
puts $report "\nmacro clock arrival (ns) and advance on the mean register arrival, $delay_count delay cells"
foreach corner {slow fast} {
  set sum 0.0
  set least 1e9
  set most -1e9
  foreach macro $macros {
    set time [macro_arrival $macro $corner]
    set sum [expr {$sum + $time}]
    set least [expr {min($least, $time)}]
    set most [expr {max($most, $time)}]
    puts $report [format "%-4s %-22s %6.3f" $corner [$macro getName] $time]
  }
  set mean [expr {$sum / [llength $macros]}]
  puts $report [format "%-4s macro mean %6.3f  min %6.3f  max %6.3f  advance %6.3f" $corner $mean $least $most \
    [expr {[mean_clock_arrival core_clk $corner] - $mean}]]
}
close $report

# TIMING REPAIR
# Test controls are left free, so that shift paths get hold repair too.
# The 0.03 ns hold margin covers the difference to extracted parasitics.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 40 -setup_margin 0.05
repair_timing -hold -hold_margin 0.03
legalize
check_placement
global_connect
write_stage 4_cts

# TIMING
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage 4_cts

set report [open $build/reports/4_cts_modes.txt w]
foreach mode {func scan_shift mbist} {
  read_sdc constraints/$mode.sdc
  foreach scene {slow fast} {
    puts $report [format "%-10s %-4s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $mode $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  }
}
close $report
