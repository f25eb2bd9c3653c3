[options]
mode bmc
depth 8

[engines]
smtbmc

[script]
read_slang --top probe_spill harq_pkg.sv top_spill.sv top_spill_mutant.sv probe_spill.sv
prep -top probe_spill
setundef -undriven -init -zero
async2sync
dffunmap

[files]
harq_pkg.sv ../../../rtl/common/harq_pkg.sv
top_spill.sv ../../../rtl/top/top_spill.sv
top_spill_mutant.sv control/top_spill_mutant.sv
probe_spill.sv
