include = "signoff/bqu_partition.limits.toml"
design = "designs/bqu_partition.json"

[files]
synth = "build/bqu_partition/1_synth.v"
def = "build/bqu_partition/6_final.def"
gds = "build/bqu_partition/6_final.gds"

[power]
workload = "test=workload"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/bqu_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bqu_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bqu_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bqu_partition/mbist.sdc"]

# Boundary budgets, derived in the constraints document
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0667]
output_ns = [0.0, 0.0667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_core_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "qry_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at the end of every chain, so that the next segment at the top holds its data for half a scan_clk period"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no logic of its own that test mode changes; the top's root mux and reset bypass act for it"

# Coverage
[[coverage.exclude]]
module = "bqu_partition"
text = ["k_q > 6'd32"]
reason = "cfg_k is 1 to 32 at the partition's port, and the top's frame configuration already takes values above 32 as 32, so no input reaches the branch"
