# Tyree-HARQ lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 50000                    # twice the planned 25,000

[limits]
ir_drop_pct = 1.0                # the lane's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "bench_llr_gsps"        # FIGURE llr_gsps of the workload run
min = 7.86                       # the ingress peak, 8 LLRs at 983.04 MHz

[[goal]]
figure = "die_area_um2"          # outline fixed at RTL freeze: 95.256 x 95.040 um,
max = 9060                       # 58% utilization of the routed lane's 5,125 um2
