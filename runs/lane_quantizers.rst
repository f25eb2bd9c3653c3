==============================================
Lane quantizer count from the first synthesis
==============================================

The lane's sizing parameter ``QUANTIZERS`` is set once, from the first
synthesis, to the value whose cell count comes nearest the planned 25,000.
The lane RTL of commit 3d24d73 was synthesized with the flow's synthesis
script, the functional constraints and the ASAP7 SS libraries, once for each
legal value. The parameter was changed in a scratch copy of the lane's top
module only.

The counts and the synthesizer's layout estimate are listed below.

=========  =======  ==========  ============  ===============================
Q          cells    registers   area (um2)    clk_core by estimate (ideal)
=========  =======  ==========  ============  ===============================
4          21,348   6,621       3,541.1       -69 ps
5          24,539   7,021       3,963.0       -110 ps
6          26,828   7,401       4,292.0       -115 ps
=========  =======  ==========  ============  ===============================

Five quantizers come nearest 25,000 (461 cells under), so the default is 5.
The estimated misses are on port paths (``pg_req_ready`` into the page
control's request counter, ``cfg_addr`` into the register read mux) with the
port budgets applied and ideal clocks. With the synthesizer's clock-tree
allowance the slack reads -2 to -5 ps. They are followed up at placement.
