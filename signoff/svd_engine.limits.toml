kind = "block"
kit = "asap7"
cells = 164000                      # twice the planned 82,000 at two lanes

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the chip's power

[power]
macro_mw.fakeram_256x128 = 4.0      # each SRAM macro, for static IR

[timing]
max_delay_ns = 0.709                # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["unload_*", "done"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_sweep_cycles"       # FIGURE sweep_cycles of the workload run: one 64 x 16 sweep at two lanes
max = 18500

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 285.3 x 167.8 um, cells at 62% of the free area
max = 47874
