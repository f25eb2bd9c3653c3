[options]
mode bmc
depth 20
multiclock on

[engines]
smtbmc

[script]
read_slang --top probe_bank_pair clock_gate.sv ICGx1_ASAP7_75t_R.sv fakeram_row.sv mem_sp_256x128.sv top_bank_pair.sv top_bank_pair_mutant.sv probe_bank_pair.sv
prep -top probe_bank_pair
setundef -undriven -init -zero

[files]
clock_gate.sv ../../../rtl/common/clock_gate.sv
ICGx1_ASAP7_75t_R.sv ../../../sim/cells/ICGx1_ASAP7_75t_R.sv
mem_sp_256x128.sv ../../../rtl/common/mem_sp_256x128.sv
top_bank_pair.sv ../../../rtl/top/top_bank_pair.sv
fakeram_row.sv
top_bank_pair_mutant.sv
probe_bank_pair.sv control_reset/probe_bank_pair.sv
