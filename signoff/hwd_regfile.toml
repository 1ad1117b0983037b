# Hillsborough-WD register-file partition: sign-off configuration
include = "signoff/hwd_regfile.limits.toml"
design  = "designs/hwd_regfile.json"

[files]
synth = "build/hwd_regfile/synth/hwd_regfile.v"
def   = "build/hwd_regfile/results/final.def"
gds   = "build/hwd_regfile/results/final.gds"

[[mode]]
name = "func"
sdc  = ["sdc/hwd_regfile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/hwd_regfile.shift.sdc"]

# Port budgets of the partition. The outer edge carries the top's smN_
# budget, and the inner edge's budget is derived in the common constraints.
[[timing.port]]
name      = ["seq_*", "ex_*", "wb_*"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# In shift the test ports carry the shift constraints' own budget, which
# binds ahead of the inner edge's functional one below.
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["lnch_*", "rel_*", "rst_n", "scan_*", "test_mode"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "core_clk"
driver    = "BUFx4_ASAP7_75t_R"

# The bank macros ship an empty stub, so the project's own model stands in.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/hwd_mem_monitor_pkg.sv", "models/fakeram7_64x256.sv"]

# Scan flops, chains and their ports are built by the layout after synthesis.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
