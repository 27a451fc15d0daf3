include = "signoff/bixbyite_wfs.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/bixbyite_wfs"
stage = "6_final"
layout = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/$layout.gds"

# DRC
# The kit's extra rules run only at a release for a block of this size.
[decks]
extra_rules = false

# The bench's models of both macros are the kit's behavioral core with a
# fault site beside it, so that the BIST fault runs can plant a fault without
# reaching into the design.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Port budgets beyond the locked ones: the functional ports in scan shift, the scan
# ports in every mode, and the drivers of the clock, reset and test pins.

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["wr_*", "rd_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["scan_shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["scan_en"]
modes = ["scan_shift"]
input_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_2"
load_ff = 10

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["rd_araddr[0]", "rd_araddr[1]", "rd_araddr[2]", "rd_araddr[3]", "rd_araddr[4]", "rd_araddr[5]", "rd_araddr[6]", "rd_araddr[7]", "wr_awaddr[0]", "wr_awaddr[1]", "wr_awaddr[2]", "wr_awaddr[3]", "wr_awaddr[4]", "wr_awaddr[5]", "wr_awaddr[6]", "wr_awaddr[7]", "rd_arburst[1]", "rd_arlen[4]", "rd_arlen[5]", "rd_arlen[6]", "rd_arlen[7]", "rd_arsize[0]", "rd_arsize[1]", "wr_awburst[1]", "wr_awlen[4]", "wr_awlen[5]", "wr_awlen[6]", "wr_awlen[7]", "wr_awsize[0]", "wr_awsize[1]"]
reason = "slots are 256-byte aligned 16-beat INCR bursts of 16 bytes, so address bits 7:0, the upper length bits, the upper size bit and the upper burst bit are fixed by the specification"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.config_request", "u_reg_file.config_ack", "u_reg_file.status_request", "u_reg_file.status_ack", "u_reg_file.wants_config"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.snapshot", "u_reg_file.send_config", "u_reg_file.send_bist_start", "u_reg_file.send_error_clear", "u_reg_file.status_snapshot"]
reason = "snapshot registers held stable while the request is high; the far side loads them only when its synchronized request rises"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["core_rst_n", "reg_rst_n"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers in each domain that uses them"

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["core_rst_n", "reg_rst_n"]
reason = "in test mode the reset synchronizers are bypassed and the pins drive the resets directly, so the tester controls them"

# POWER
# Activity is counted only in the window that the workload prints, where both
# directions run at full rate on 1,920-pixel noise, the peak workload.
# The five taps per rail of the integration notes, as the power stage reports them
# (2_power_taps.txt), with the east pair at 0.82 of the core width.

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [["TopMetal1", 884.39, 556.60], ["TopMetal1", 2914.42, 556.60], ["TopMetal1", 1770.68, 1105.65], ["TopMetal1", 884.39, 1654.69], ["TopMetal1", 2914.42, 1654.69]]
sources.VSS = [["TopMetal1", 904.39, 606.60], ["TopMetal1", 2897.14, 606.60], ["TopMetal1", 1753.40, 1155.65], ["TopMetal1", 904.39, 1704.69], ["TopMetal1", 2897.14, 1704.69]]
