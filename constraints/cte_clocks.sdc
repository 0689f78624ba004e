# Clocks and the clock switch, for every mode

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate, on their setup and hold too.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# link clocks
# Both are defined in every mode, since the switch's own flops run on them even while shifting.
create_clock -name lclk_hi -period 1000 [get_ports lclk_hi]
set_clock_uncertainty -setup 30 [get_clocks lclk_hi]
set_clock_uncertainty -hold 10 [get_clocks lclk_hi]

create_clock -name lclk_lo -period 2000 [get_ports lclk_lo]
set_clock_uncertainty -setup 60 [get_clocks lclk_lo]
set_clock_uncertainty -hold 10 [get_clocks lclk_lo]

# The specification's clock-pin slew limit, held at every corner so that the trees are built to it at SS.
set clock_slew_limit 60
set_max_transition -clock_path $clock_slew_limit [get_clocks {lclk_hi lclk_lo}]

# switch enables
# Each half's enable is a falling-edge flop of its own clock, so its AND gate must see it change only while that clock
# is low. These are the gating checks of the two source domains.
set_clock_gating_check -setup 0 -hold 0 [get_pins u_clk_switch/u_hi_gate/B]
set_clock_gating_check -setup 0 -hold 0 [get_pins u_clk_switch/u_lo_gate/B]

# busy handshake between the halves
# Each half reads the other half's busy flop through two flops of its own clock. The link clocks are asynchronous, so
# we bound the wire into the first flop to one lclk_hi period and drop hold.
set switch_crossing 1000
set_max_delay $switch_crossing -ignore_clock_latency -from [get_pins u_clk_switch/u_lo_busy/CLK] \
  -to [get_pins u_clk_switch/u_hi_back0/D]
set_false_path -hold -from [get_pins u_clk_switch/u_lo_busy/CLK] -to [get_pins u_clk_switch/u_hi_back0/D]
set_max_delay $switch_crossing -ignore_clock_latency -from [get_pins u_clk_switch/u_hi_busy/CLK] \
  -to [get_pins u_clk_switch/u_lo_back0/D]
set_false_path -hold -from [get_pins u_clk_switch/u_hi_busy/CLK] -to [get_pins u_clk_switch/u_lo_back0/D]

# port reset
# The switch's link_rst sets the two port reset flops at once and releases them while their D, core_rst, is high:
# the core reset chain holds it for 16 core cycles after the clock restarts, and the four-state reset test asserts
# it at every fall of link_rst. A release near a core clock edge therefore leaves them at 1. link_rst may come from
# either link clock, so the wire to the set pins is bounded like the busy crossing, to one lclk_hi period, and
# removal is dropped.
set_max_delay $switch_crossing -ignore_clock_latency -to [get_pins port_rst_stage*/SETN]
set_false_path -hold -to [get_pins port_rst_stage*/SETN]
