# integer issue queue, ASAP7, limits of the specification
kind = "block"
kit = "asap7"
# planned size 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeram7_64x21 = 1.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge
[[timing.port]]
name = ["disp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["disp_ready", "crd_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.5]

# south edge
[[timing.port]]
name = ["iss_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.56]

# east edge
[[timing.port]]
name = ["ld_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["fl_*", "rt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.625]

# west edge; each link's ready runs against its data, with the same ring budget
[[timing.port]]
name = ["ring_in_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

# scan ports, 40% of the period of their clock in each mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 40.0]

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# outline fixed at RTL freeze: 48% starting utilization of the frozen netlist at 1.6:1,
# die 177.120 x 112.320 um
[[goal]]
figure = "die_area_um2"
min = 19894.0
max = 19894.2

# throughput and fixed latencies, from the sustained workload and the latency runs
[[goal]]
figure = "bench_dispatch_per_cycle"
min = 4.0

[[goal]]
figure = "bench_issue_per_cycle"
min = 4.0

[[goal]]
figure = "bench_issue_latency_cycles"
max = 8.0

[[goal]]
figure = "bench_dependent_issue_gap_cycles"
max = 1.0
