# Bad input for the flat timing check: the functional constraints with
# 600 ps more setup uncertainty on clk_core, as if the period were cut.
source constraints/harq_top.func.sdc
set_clock_uncertainty -setup 628.24 [get_clocks clk_core]
