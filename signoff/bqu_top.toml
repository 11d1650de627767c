include = ["signoff/bqu_top.limits.toml", "signoff/bqu_top_bumps.toml"]
design = "designs/bqu_top.json"
patience = 3

[files]
synth = "build/bqu_top/1_synth.v"
def = "build/bqu_top/6_final.def"
gds = "build/bqu_top/6_final.gds"

[vars]
partition_views = "build/bqu_partition/views"

[power]
workload = "test=workload"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/bqu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bqu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bqu_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bqu_top/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/bqu_top/tap.sdc"]

# Scan pins outside test mode
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.0667]
output_ns = [0.0, 0.0667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros and the hardened partition
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "bqu_partition"
lef = "$partition_views/bqu_partition.lef"
gds = "build/bqu_partition/6_final.gds"
lib = { slow = "$partition_views/bqu_partition_slow.lib", typical = "$partition_views/bqu_partition_typical.lib", fast = "$partition_views/bqu_partition_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes from clk_ring registers to clk_core registers"

# Crossings
[[crossing]]
scheme = "static"
from = ["u_ring.*"]
to = ["scan_out*"]
reason = "first of the crossing entries, since the first that matches takes a crossing (the transfer word's took one in T45b): a top chain may end on a clk_ring register (chain 26 in run T14, chain 24 in runs T15 and T45b, there on u_ring.transfer); scan_out carries scan data only in shift mode, where scan_clk clocks both domains, and the tester reads no scan output in the functional modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*"]
reason = "configuration request from clk_ring, a level held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer*"]
reason = "configuration word, loaded only while the request and the synchronized acknowledge are low, and copied by the core after the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack*"]
reason = "configuration acknowledge from clk_core, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run*"]
reason = "MBIST request from tck, a level held for the whole run"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_restart*"]
reason = "MBIST restart from tck, a toggle at each load of MBIST_RUN, held until the next one"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*"]
reason = "MBIST done from the core, a level held until the next run"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.restart_ack*"]
reason = "MBIST restart acknowledge from the core, a level that takes the restart toggle once done has been held low since the toggle, and holds it until the next toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass*"]
reason = "MBIST pass bits, steady from before done rises until the next restart reaches the core; the TAP copies them when the synchronized done rises while the synchronized acknowledge equals its latest restart toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func", "mbist", "tap"]
reason = "each reset passes the two flops of its bqu_reset_sync on assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives the resets in step with scan_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous reset of the TAP, released with tms high, which keeps the controller in Test-Logic-Reset whatever the release time"

# Coverage
[[coverage.exclude]]
module = "bqu_partition"
text = ["k_q > 6'd32"]
reason = "the frame configuration takes K values above 32 as 32 before the partitions' cfg_k ports, so no input reaches the branch"

[[coverage.exclude]]
module = "bqu_binning"
text = ["default: begin"]
reason = "the phase register is reset to the clear phase and every transition names one of the ten phases, so the six unused codes are never entered"
