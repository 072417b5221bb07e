# Chatham-RXB top level: the specification's limits

kind = "block"
kit = "asap7"

# 18,000 cells estimated for the top's own logic
cells = 36000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# consumer ready
[[timing.port]]
name = "cons*_ready"
modes = ["func"]
input_ns = [0.0, 0.495]
driver = "BUFx4_ASAP7_75t_R"

# consumer data, valid and tag
[[timing.port]]
name = "cons*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 4.0

# link ingress
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"

# credit return
[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# 2% of the 3% static drop belongs to the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# sustained delivered payload, from the workload run
[[goal]]
figure = "bench_throughput_gbps"
min = 425.0

# largest latency of a flit on an idle channel
[[goal]]
figure = "bench_idle_latency_cycles"
max = 13
