include = "signoff/perthite_itd.limits.toml"
design = "design.json"

# flow work folder, for example -D work=build/runA
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/perthite_itd/base/1_2_yosys.v"
odb = "$work/results/asap7/perthite_itd/base/6_final.odb"
gds = "$work/results/asap7/perthite_itd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/perthite_itd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/perthite_itd_shift.sdc"]

# scan ports in functional operation, where scan_en is held low, get 30% of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# bumps on M9, four columns by two rows for each rail, the rails alternating by column
[power]
mode = "func"
sources.VDD = [["M9", 68.16, 41.25], ["M9", 128.16, 41.25], ["M9", 188.16, 41.25], ["M9", 248.16, 41.25],
               ["M9", 68.16, 123.75], ["M9", 128.16, 123.75], ["M9", 188.16, 123.75], ["M9", 248.16, 123.75]]
sources.VSS = [["M9", 46.16, 41.25], ["M9", 106.16, 41.25], ["M9", 166.16, 41.25], ["M9", 226.16, 41.25],
               ["M9", 46.16, 123.75], ["M9", 106.16, 123.75], ["M9", 166.16, 123.75], ["M9", 226.16, 123.75]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch in front of the hclk scan segment holds the last clk bit through the low phase of the clock"

# outside pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.stage"]
modes = ["func"]
reason = "rst_n is asynchronous and enters a two-flop synchronizer on clk. During shift the tester drives it in step with the clocks"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["fabric_reset_sync.stage"]
modes = ["func"]
reason = "hresetn is asynchronous and enters a two-flop synchronizer on hclk. During shift the tester drives it in step with the clocks"

# handshakes between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["ahb.enable", "ahb.cdc.inv_req", "ahb.cdc.snap_req", "ahb.cdc.link_reset", "ahb.cdc.core_flag", "ahb.cdc.core_link", "ahb.cdc.inv_ack", "ahb.cdc.snap_ack"]
reason = "enable and the link resets cross as levels, the invalidate and snapshot requests and their acknowledges as toggles, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ahb.cdc.hold_hits", "ahb.cdc.hold_misses"]
to = ["ahb.cdc.snap_hits", "ahb.cdc.snap_misses"]
reason = "the core holds the counter snapshot until the next request, and the fabric captures it only after the synchronized snapshot acknowledge"
