kind = "block"
kit = "sky130hd"
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.578
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "track*"
modes = ["func"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_track_interval_cycles"
max = 40

[[goal]]
figure = "bench_latency_cycles"
max = 50

[[goal]]
figure = "die_area_um2"
max = 4210200
