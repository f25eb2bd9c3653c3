[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top probe_groups harq_pkg.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv lane_quantizer.sv lane_quant_array.sv probe_groups.sv
prep -top probe_groups
setundef -undriven -init -zero

[files]
harq_pkg.sv ../../../rtl/common/harq_pkg.sv
clock_gate.sv ../../../rtl/common/clock_gate.sv
ICGx1_ASAP7_75t_R.sv ../../../sim/cells/ICGx1_ASAP7_75t_R.sv
lane_quantizer.sv ../../../rtl/lane/lane_quantizer.sv
lane_quant_array.sv ../../../rtl/lane/lane_quant_array.sv
probe_groups.sv control/probe_groups.sv
