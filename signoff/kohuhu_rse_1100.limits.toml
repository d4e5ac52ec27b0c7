# Kohuhu-RSE top level, 1100 MHz grade: the specification's limits
# Same as the 1050 MHz grade except the core clock's period; the port
# budgets keep their absolute values

kind = "block"
kit  = "asap7"

# Planned 15,000 cells of the top's own logic; ceiling at twice that
cells = 30000

[limits]
# 2% per rail in total, shared with the partition's 0.4% (split revised once
# from both levels' final-grid drops)
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Core clock, 1.10 GHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

# Register port clock, asynchronous to clk
[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name           = ["clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Chunk port
[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]

# Result port
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Register port
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drive and load at every port, in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained throughput of the workload run, two bytes per core cycle
[[goal]]
figure = "bench_bytes_per_cycle"
min    = 2.0

# Last byte in to result out, without contention
[[goal]]
figure = "bench_latency_cycles"
max    = 22

# Six partitions with 12 um channels, margins and spine (about 508 x 172 um)
[[goal]]
figure = "die_area_um2"
max    = 87500
