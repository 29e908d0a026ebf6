kind = "block"
kit = "asap7"
cells = 32000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_events_per_cycle"
min = 1.0

[[goal]]
figure = "bench_sweep_events_per_cycle"
min = 0.5

[[goal]]
figure = "bench_sweep_cycles"
max = 300

[[goal]]
figure = "die_area_um2"
min = 20900
max = 21150
