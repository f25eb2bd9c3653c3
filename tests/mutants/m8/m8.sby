[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top probe_top_axi clock_gate.sv ICGx1_ASAP7_75t_R.sv top_axi.sv top_axi_mutant.sv probe_top_axi.sv
prep -top probe_top_axi
setundef -undriven -init -zero

[files]
clock_gate.sv ../../../rtl/common/clock_gate.sv
ICGx1_ASAP7_75t_R.sv ../../../sim/cells/ICGx1_ASAP7_75t_R.sv
top_axi.sv ../../../rtl/top/top_axi.sv
top_axi_mutant.sv
probe_top_axi.sv
