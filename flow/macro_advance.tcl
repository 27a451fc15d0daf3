# MACRO CLOCK ADVANCE ON ROUTED ESTIMATES
# The tree stage (flow/cts.tcl) puts delay cells in front of each macro's
# clock pins until the macro leads the mean register arrival by the
# advance, measured on placement estimates. The global router then lays
# some macro clock nets far longer than their Steiner estimate: on R20,
# clknet_2_3_0_macro_clock (four delay cells in two streets) got 2,714 um
# of guides for a half perimeter of 1,437 um. On R20's global routes the
# four macros behind it led the mean register arrival by 0.010 to 0.256 ns
# at the slow corner and trailed it by 0.441 to 0.541 ns at the fast one,
# against 1.15 and 0.55 ns; the tree stage had measured 1.640 and 0.566 ns
# on average. In R20E's sign-off that cost six SRAM data inputs of
# u_dec_line3 up to 0.291 ns of hold.
#
# retune_macro_delays measures each macro's clock arrival with the
# parasitics that are loaded (global routes or extraction) and, for every
# macro that leads by less than the advance at either corner, steps the
# largest delay cell on its clock path down by one size, one cell per macro
# per round, until each leads by the advance or has no step left. Only
# steps that keep or shrink the cell's width are taken
# (sg13g2_dlygate4sd3_1 to sd2_1 to sd1_1 to sg13g2_buf_1), so that no cell
# needs legalization and the global routes stay valid. A macro that leads
# by more than the advance is left alone: a larger cell would need room.
# The cells keep their names (macro_clock_delay_*), by which the chain is
# found.

set macro_delay_steps {
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd1_1 sg13g2_buf_1
}

proc macro_clock_arrival {macro corner} {
  set pin [get_pins [$macro getName]/A_CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival core_clk $corner]]
}

# Delay cells between the macro's clock pin and the branch's last buffer,
# nearest the macro first.
proc macro_delay_chain {macro} {
  set chain {}
  set net [[$macro findITerm A_CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![string match *macro_clock_delay_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc retune_macro_delays {advance advance_fast report_file} {
  global macro_delay_steps
  set block [ord::get_db_block]
  set db [ord::get_db]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set report [open $report_file w]
  puts $report "macro clock advance on the mean register arrival (ns), before and after the delay cells were stepped down"
  puts $report [format "%-22s %8s %8s %8s %8s  %s" macro "slow" "fast" "slow" "fast" "cells stepped"]
  set start {}
  foreach macro $macros {
    dict set start [$macro getName] [list \
      [expr {[mean_clock_arrival core_clk slow] - [macro_clock_arrival $macro slow]}] \
      [expr {[mean_clock_arrival core_clk fast] - [macro_clock_arrival $macro fast]}]]
  }
  set stepped {}
  set total 0
  for {set round 0} {$round < 8} {incr round} {
    set mean_slow [mean_clock_arrival core_clk slow]
    set mean_fast [mean_clock_arrival core_clk fast]
    set changed 0
    foreach macro $macros {
      set lead_slow [expr {$mean_slow - [macro_clock_arrival $macro slow]}]
      set lead_fast [expr {$mean_fast - [macro_clock_arrival $macro fast]}]
      if {$lead_slow >= $advance && $lead_fast >= $advance_fast} {
        continue
      }
      # the cell with the most delay that has a step left
      set best ""
      set best_rank -1
      foreach cell [macro_delay_chain $macro] {
        set master [[$cell getMaster] getName]
        set rank [lsearch -exact {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} $master]
        if {[dict exists $macro_delay_steps $master] && $rank > $best_rank} {
          set best $cell
          set best_rank $rank
        }
      }
      if {$best eq ""} {
        continue
      }
      set master [[$best getMaster] getName]
      replace_cell [$best getName] [dict get $macro_delay_steps $master]
      dict lappend stepped [$macro getName] "[$best getName] $master"
      incr changed
      incr total
    }
    if {!$changed} {
      break
    }
  }
  set mean_slow [mean_clock_arrival core_clk slow]
  set mean_fast [mean_clock_arrival core_clk fast]
  set short 0
  foreach macro $macros {
    set name [$macro getName]
    set lead_slow [expr {$mean_slow - [macro_clock_arrival $macro slow]}]
    set lead_fast [expr {$mean_fast - [macro_clock_arrival $macro fast]}]
    if {$lead_slow < $advance || $lead_fast < $advance_fast} {
      incr short
    }
    set cells [expr {[dict exists $stepped $name] ? [join [dict get $stepped $name] ", "] : "-"}]
    puts $report [format "%-22s %8.3f %8.3f %8.3f %8.3f  %s" $name {*}[dict get $start $name] $lead_slow $lead_fast $cells]
  }
  puts $report [format "register mean arrival: slow %.3f fast %.3f; %d delay cells stepped down; %d macros still lead by less than %.2f / %.2f ns" \
                  $mean_slow $mean_fast $total $short $advance $advance_fast]
  close $report
  puts "macro clock advance: $total delay cells stepped down, $short macros short of the advance"
  return $total
}
