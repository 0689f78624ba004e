# Saturation flags of the logger's event counters, from reset, with the clock gates' latches in the model
[tasks]
induction
pdr

[options]
multiclock on
induction: mode prove
pdr: mode prove
# Twelve steps take the base case six clock cycles, a few past reset
induction: depth 12

[engines]
induction: smtbmc z3
pdr: abc pdr

[script]
read_verilog ICGx1_ASAP7_75t_R.v
read_verilog -lib fakeram_256x64.v fakeram_256x128.v
read_slang logger_saturation.sv cte_logger.v cte_clk_gate.v cte_sram_256x64.v cte_sram_256x128.v
hierarchy -top logger_saturation
# The SRAMs' read data becomes free input, which the counters never use
cutpoint -blackbox
prep -top logger_saturation
# Keep the clock gates' latches as latches, rather than the flop that clk2fflogic would swap in for them
clk2fflogic -nopeepopt

[files]
logger_saturation.sv tests/logger_saturation.sv
cte_logger.v $SATURATION_LOGGER
rtl/cte_clk_gate.v
rtl/cte_sram_256x64.v
rtl/cte_sram_256x128.v
rtl/macros/fakeram_256x64.v
rtl/macros/fakeram_256x128.v
ICGx1_ASAP7_75t_R.v $SATURATION_KIT/ICGx1_ASAP7_75t_R.v
