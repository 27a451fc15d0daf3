# SCAN PORTS
# Chains 0 to 14 shift on core_clk and chain 15 on reg_clk. The tester's
# budget is a quarter of the chain clock's period on either side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_scan_budget [expr {0.25 * $core_period}]

set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set register_scan_budget [expr {0.25 * 40.0}]

set_input_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[15]}]

# SCAN ENABLE
# The tester changes scan_en between chain clock pulses, within the same
# budget as the chains, against each chain clock.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$register_outside -max $register_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$register_outside -min 0.0 -add_delay [get_ports scan_en]

# The setup side of scan_en is a bound of one shift period from the port to
# every scan enable, since against the other chain clock, with which it has
# no phase relation, the crossing bound of the common constraints counts the
# reference pin's clock latency and cannot hold a tree that reaches 18,814
# flops. Hold stays against each endpoint's own clock and is cut across the
# two clocks by the common constraints.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks core_clk] 40.0
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk] 40.0
