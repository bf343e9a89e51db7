# Mirror buffer sign-off, one flat level in two revisions
include = ["signoff/mirror_buffer.limits.toml", "signoff/mirror_buffer.feeds.toml", "signoff/$variant.toml"]
name = "mirror_buffer-$variant"
design = "designs/$variant.json"
# About 55,000 cells and ten macros flat on 2.76 mm2, so every tool gets three times its default time
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/$variant/results/ihp-sg13g2/mirror_buffer/$variant/1_2_yosys.v"
odb = "build/flow/$variant/results/ihp-sg13g2/mirror_buffer/$variant/6_final.odb"
gds = "build/flow/$variant/results/ihp-sg13g2/mirror_buffer/$variant/6_final.gds"

# Activity of the workload's mixed phase, all four update ports and a snoop every four cycles with
# the scrubber at its shortest interval. The window opens after that phase's 200 warm-up cycles and
# closes where the one-field phase begins (3,000 cycles). Feed points are in the included feeds file.
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 7063
to_ns = 28963

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan inputs reach only the scan multiplexers, which case analysis holds off in func
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into eight chains after global placement; scan_out is then gated by scan_mode in place of the RTL's tie"

# Raw resets reach only their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through reset_sync in its own domain"

# scan_mode bypasses the reset synchronizers, so the pins drive the flops directly
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins are driven by the tester with the clocks stopped around each change"

# Toggles and link signals between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ring_link", "u_ring_bridge.request_toggle", "u_ring_bridge.data_arm_toggle", "u_ring_bridge.tag_arm_toggle",
        "u_ring_bridge.clear_toggle", "u_ring_bridge.snapshot_last", "u_ring_bridge.clk_alive", "u_ring_bridge.request_last",
        "u_ring_bridge.snapshot_toggle", "u_ring_bridge.inject_data_armed", "u_ring_bridge.inject_tag_armed"]
reason = "single-bit toggles and levels, each through a sync_cell in the receiving domain"

# Held settings and counter snapshots
[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_settings", "u_ring_bridge.snapshot_counts"]
reason = "held stable from before the request toggle until the acknowledge returns, and loaded on the synchronized toggle"

# Hand-off views of the routed block, copied into views/ by make views
[[rebuilt]]
committed = "views/$variant/*.lef"
built = "build/handoff/$variant/*.lef"

[[rebuilt]]
committed = "views/$variant/*.pins"
built = "build/handoff/$variant/*.pins"

[[rebuilt]]
committed = "views/$variant/*.lib"
built = "build/handoff/$variant/*.lib"

[[rebuilt]]
committed = "views/$variant/*.sdc"
built = "build/handoff/$variant/*.sdc"
