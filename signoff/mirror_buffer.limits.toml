# Mirror buffer: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size 29,000 cells, as a ceiling of twice that
cells = 58000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Setup at slow, hold at fast, and the typical corner for power
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# Core clock, 137 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

# Register ring, 20 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Scan shift, 25 MHz on both clock pins
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Update ports, distant cores
[[timing.port]]
name = ["upd*"]
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Snoop channel, adjacent bus controller
[[timing.port]]
name = ["snp_*"]
modes = ["func"]
input_ns = [0.0, 2.55]
output_ns = [0.0, 2.55]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Every port in scan shift and capture, a quarter of the shift period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Clocks, resets and test pins in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Update throughput, three beats every four cycles
[[goal]]
figure = "bench_update_beats_per_kcycle"
min = 750

# Snoop throughput, one every four cycles
[[goal]]
figure = "bench_snoops_per_kcycle"
min = 250

# Snoop response without contention
[[goal]]
figure = "bench_max_uncontended_snoop_latency_cycles"
max = 8

# Outline fixed at RTL freeze: a 1920 x 1920 um box with the north-east 960 x 960 um quarter cut out
# for the bus controller. Its L of 2,764,800 um2 holds the final revision at 55% and the base at
# about 51%; both revisions close in it.
[[goal]]
figure = "die_area_um2"
max = 3686400
