# Hillsborough-WD cluster top level: sign-off configuration
include = ["signoff/hwd_cluster.limits.toml", "signoff/hwd_cluster.bumps.toml"]
design  = "designs/hwd_cluster.json"

[files]
synth = "build/hwd_cluster/synth/hwd_cluster.v"
def   = "build/hwd_cluster/results/final.def"
gds   = "build/hwd_cluster/results/final.gds"

[[mode]]
name = "func"
sdc  = ["sdc/hwd_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/hwd_cluster.shift.sdc"]

# The specification's port budgets hold in shift too.
[[timing.port]]
name      = ["sm0_*", "sm1_*", "sm2_*", "sm3_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["vtx_*", "pix_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.060]
output_ns = [0.0, 1.060]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Test, clock and reset ports, which the specification gives no budget.
# The tester takes 200 ps of each scan and test port.
[[timing.port]]
name      = ["scan_*", "test_mode"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name   = ["core_clk", "axi_clk", "sns_ref_clk", "core_rst_n", "axi_rst_n", "sns_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# --------------------------------------------------------------------------
# Blocks and macros
# --------------------------------------------------------------------------
# The routed partition: its hand-off views as the top's flow copies them,
# and its own GDS. CI places the top on views of the placed partition.
[[macro]]
name = "hwd_regfile"
lef  = "build/hwd_cluster/partition/hwd_regfile.lef"
gds  = "build/hwd_regfile/results/final.gds"
lib  = { slow = "build/hwd_cluster/partition/hwd_regfile_ss.lib", typical = "build/hwd_cluster/partition/hwd_regfile_tt.lib", fast = "build/hwd_cluster/partition/hwd_regfile_ff.lib" }

[[macro]]
name  = "droop_thermal_sensor"
lef   = "views/droop_thermal_sensor.lef"
lib   = { slow = "views/droop_thermal_sensor_ss.lib", typical = "views/droop_thermal_sensor_tt.lib", fast = "views/droop_thermal_sensor_ff.lib" }
model = ["models/hwd_sensor_stim_pkg.sv", "models/droop_thermal_sensor.sv"]

# The kit ships no model with the ports of the register file or the bank
# macro, so the project's own stand in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/hwd_mem_monitor_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/hwd_mem_monitor_pkg.sv", "models/fakeram7_64x256.sv"]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n", "sns_rst_n"]
modes  = ["func"]
reason = "each raw reset is asynchronous by specification and enters a two-flop reset synchronizer of plain flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor"]
to     = ["u_ctrl.u_droop_sync.stage_first*"]
reason = "droop_alert has no timing arc and is held at least 20 ns; a two-flop core_clk synchronizer takes it before the allocator"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_resets.axi_notice$*", "u_ctrl.u_resets.u_sns_notice_to_axi.stage_last*"]
reason = "AXI reset notice and the echo of the sensor reset notice, each into a two-flop sns_ref_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_resets.sns_notice$*", "u_ctrl.u_resets.u_axi_notice_to_sns.stage_last*"]
reason = "sensor reset notice and the echo of the AXI reset notice, each into a two-flop axi_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_axi.trim_req$*", "u_ctrl.u_axi.temp_ack$*"]
reason = "four-phase trim request and temperature acknowledge, each into a two-flop sns_ref_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_sensor_if.trim_ack$*", "u_ctrl.u_sensor_if.temp_req$*"]
reason = "four-phase trim acknowledge and temperature request, each into a two-flop axi_clk synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_axi.trim_staging*"]
reason = "held by the AXI side from the trim request until its acknowledge; loaded into trim and enable only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_sensor_if.temp_capture*"]
reason = "held by the reference side from the temperature request until its acknowledge; the AXI copy is clocked through a gate that the synchronized request opens"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
          "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]",
          "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
          "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
          "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
          "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are 32-bit words with at most five writable bits in byte 0, so the byte offset, the upper strobes and write data bits 31 to 5 are not used"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so the low response bit is always 0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top-level scan chain passes from axi_clk to core_clk"

# Scan flops, chains, lockup latches and the top's scan ports are built by
# the layout after synthesis.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
