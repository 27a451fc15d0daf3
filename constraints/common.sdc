# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# TEST CONTROLS
# test_mode is held constant per mode: 0 in func and mbist, 1 in scan_shift.
set_case_analysis $test_value [get_ports test_mode]
# scan_en is held at 0 in func and mbist. In scan_shift it is left free, so
# that its fall after the last shift pulse and its rise after the capture
# pulse are timed from its input delays (scan ports) to every scan flop and
# clock gate, for setup and hold.
if {!$test_value} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set stream_inputs [get_ports {in_tdata[*] in_tvalid in_tuser in_tlast out_tready}]
set stream_outputs [get_ports {in_tready out_tdata[*] out_tvalid out_tuser out_tlast}]
set axi_inputs [get_ports {wr_awready wr_wready wr_bresp[*] wr_bvalid rd_arready rd_rdata[*] rd_rresp[*] rd_rlast rd_rvalid}]
set axi_outputs [get_ports {wr_awaddr[*] wr_awlen[*] wr_awsize[*] wr_awburst[*] wr_awvalid wr_wdata[*] wr_wstrb[*] wr_wlast wr_wvalid wr_bready rd_araddr[*] rd_arlen[*] rd_arsize[*] rd_arburst[*] rd_arvalid rd_rready}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 $stream_outputs
set_load 0.020 $axi_outputs
set_load 0.010 $register_outputs
set_load 0.010 [get_ports {scan_out[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# CORE_CLK INTERFACES
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 3.5 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.5 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

set_input_delay {*}$core_outside -max 4.3 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 4.3 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# REG_CLK INTERFACE
set register_outside [at_mean_arrival reg_clk]

set_input_delay {*}$register_outside -max 18.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 18.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# CLOCK DOMAIN CROSSINGS
# Configuration snapshot and handshake into core_clk: the snapshot is held
# stable until the synchronized request is seen, so only its skew needs a
# bound, one core_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 8.695
# Hold is meaningless between asynchronous clocks; the max delay above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Status and acknowledge into reg_clk: the same handshake in the other
# direction, bounded to one core_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 8.695
# Hold is meaningless between asynchronous clocks; the max delay above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# Reset pins are asserted asynchronously and released through a synchronizer
# in each domain, so the pin's wire delay only needs a bound.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] 5.0
# Release is timed at the synchronizer output, not at the pin.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
