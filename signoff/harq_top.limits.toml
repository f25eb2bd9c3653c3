# Tyree-HARQ top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000                    # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176             # 1.0625 GHz
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["clk_dem"]
modes = ["func"]
period_ns = 1.017253             # 983.04 MHz
uncertainty_ns = [0.008, 0.03052]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.25                 # 800 MHz
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5                  # 400 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["llr*"]                  # clk_dem
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["grant*", "dec*"]        # clk_core
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["axi_*"]                 # clk_axi
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ahb_*"]                 # clk_fab
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_llr_gsps"        # FIGURE llr_gsps of the workload run, slowest lane
min = 7.86                       # the ingress peak, 8 LLRs at 983.04 MHz

[[goal]]
figure = "die_area_um2"          # outline fixed at RTL freeze: 497.02 x 331.56 um, 3:2,
max = 164800                     # from the 58% lane, 8 um channels and the 5% keep-out
