[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top probe_lane_regs harq_pkg.sv lane_regs.sv probe_lane_regs.sv
prep -top probe_lane_regs
setundef -undriven -init -zero

[files]
harq_pkg.sv ../../../rtl/common/harq_pkg.sv
lane_regs.sv ../../../rtl/lane/lane_regs.sv
probe_lane_regs.sv
