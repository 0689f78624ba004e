# Sign-off of cte: the locked limits, the implementation's files, and what the limits leave to the design
include = "signoff/cte.limits.toml"
design = "design.json"
# About 78,000 cells and 18 macros: every tool gets twice its default time.
patience = 2

# The flow's folder; another run of the flow is judged with -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/orfs/results/asap7/cte/base/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# modes, the main one first
[[mode]]
name = "rate64"
sdc = ["constraints/cte_rate64.sdc"]

[[mode]]
name = "rate32"
sdc = ["constraints/cte_rate32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cte_shift.sdc"]

# SRAMs, simulated with the project's replace-on-write models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# The switch's own flops run on the link clocks while shifting, so the link clocks keep their rate-mode limits there.
[[timing.clock]]
name = "lclk_hi"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lclk_lo"
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# In shift mode the APB branch of scan_clk, past the APB clock mux, is a clock of its own, with scan_clk's limits.
[[timing.clock]]
name = "scan_apb"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# While shifting, the logic around the block shifts too, so the ports keep the rate modes' budgets against scan_clk.
[[timing.port]]
name = "phy_tx_*"
modes = ["shift"]
output_pct = [0, 40]
load_ff = 2

[[timing.port]]
name = "phy_rx_*"
modes = ["shift"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ll_tx_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ll_rx_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The verdict trace goes to the debug bus beside the link layer and takes the link-layer budget.
[[timing.port]]
name = "evt_*"
output_pct = [0, 50]
load_ff = 10

# scan chains, timed while shifting and bounded like asynchronous ports otherwise
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
load_ff = 10

# drivers of the clock, reset, select and test inputs
[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lclk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "phy_rate_sel"
driver = "BUFx4_ASAP7_75t_R"

# clock-domain crossings and asynchronous inputs
# rst_n clears the core reset chain directly and enters each half of the clock switch through three flops of its clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["rate64", "rate32"]
reason = "asynchronous core reset: it clears the 16-stage core reset chain, which releases on the core clock, and each half of the clock switch samples it through three flops of its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "while shifting, the same reset chains as in the rate modes, on scan_clk and the link clocks; the reset chain and the switch are off the scan chains"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asynchronous APB reset: a two-flop synchronizer on the APB clock gives the synchronous reset of the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rate_sel"]
to = ["u_clk_switch.u_hi_sync0", "u_clk_switch.u_lo_sync0"]
gated_by = ["u_clk_switch.u_hi_back1", "u_clk_switch.u_hi_rst2", "u_clk_switch.u_lo_back1", "u_clk_switch.u_lo_rst2"]
reason = "the rate select from the PHY: each half of the clock switch samples its request through two flops of its own clock; the request gate also takes the half's own reset and the other half's enable, both already in that clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_switch.u_hi_busy", "u_clk_switch.u_lo_busy"]
reason = "each half of the clock switch reads the other half's busy flop through two flops of its own clock"

[[crossing]]
scheme = "reset"
from = ["u_clk_switch.u_hi_rst2", "u_clk_switch.u_lo_rst2", "u_clk_switch.u_hi_enable", "u_clk_switch.u_lo_enable"]
reason = "the switch's link_rst, from each half's reset synchronizer and the enables that pick the running half, sets the two port reset flops asynchronously; they release while their D, the core reset, is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "four-phase handshake between the APB side and the core: request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.stage[15]"]
reason = "the core reset state reaches the APB side as a status bit through a two-flop synchronizer, so accesses during a core reset complete with pslverr"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata", "u_apb.request_tag"]
reason = "request data, held from the APB setup phase until the access completes and taken by the core only when its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error", "u_regs.response_started"]
reason = "response data, held by the core while it acknowledges and taken by the APB side only when its synchronized acknowledge is seen"

# scan, added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement; the RTL has the scan ports, with scan_out tied low"

# Lockup latches, added by the flow where a chain passes from one clock tree to the other
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds a chain's bit for half a cycle where the chain passes between the APB registers and the core registers, so that the skew between their two clock trees cannot race the shift"

# APB inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits below it are ignored, as the interface page states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the block takes an access from its setup phase (psel) and raises pready no earlier than the access phase, so penable adds nothing"

# coverage exclusions
[[coverage.exclude]]
module = "cte_logger"
text = ["lost_value <= lost_sum[32]"]
reason = "LOST cannot saturate, because a run ends at its first loss, which adds at most 128 outstanding flits, and a start, CTRL.CLEAR or core reset clears LOST, so the overflow arm of its adder is never reached"

# power
# Generated by flow/power_sources.py from a database with the grid of flow/pdn.tcl. Flip-chip pads of 32.4 um
# at a 64.8 um pitch, VDD and VSS alternating and centred on the block, each fed where M9 and M8 straps of
# its net cross under it.
[power]
sources.VDD = [
  # pad at (47.709, 37.800)
  ["M9", 35.1000, 23.7600],
  ["M9", 35.1000, 29.1600],
  ["M9", 35.1000, 34.5600],
  ["M9", 35.1000, 39.9600],
  ["M9", 35.1000, 45.3600],
  ["M9", 35.1000, 50.7600],
  ["M9", 40.5000, 23.7600],
  ["M9", 40.5000, 29.1600],
  ["M9", 40.5000, 34.5600],
  ["M9", 40.5000, 39.9600],
  ["M9", 40.5000, 45.3600],
  ["M9", 40.5000, 50.7600],
  ["M9", 45.9000, 23.7600],
  ["M9", 45.9000, 29.1600],
  ["M9", 45.9000, 34.5600],
  ["M9", 45.9000, 39.9600],
  ["M9", 45.9000, 45.3600],
  ["M9", 45.9000, 50.7600],
  ["M9", 51.3000, 23.7600],
  ["M9", 51.3000, 29.1600],
  ["M9", 51.3000, 34.5600],
  ["M9", 51.3000, 39.9600],
  ["M9", 51.3000, 45.3600],
  ["M9", 51.3000, 50.7600],
  ["M9", 56.7000, 23.7600],
  ["M9", 56.7000, 29.1600],
  ["M9", 56.7000, 34.5600],
  ["M9", 56.7000, 39.9600],
  ["M9", 56.7000, 45.3600],
  ["M9", 56.7000, 50.7600],
  ["M9", 62.1000, 23.7600],
  ["M9", 62.1000, 29.1600],
  ["M9", 62.1000, 34.5600],
  ["M9", 62.1000, 39.9600],
  ["M9", 62.1000, 45.3600],
  ["M9", 62.1000, 50.7600],
  # pad at (47.709, 167.400)
  ["M9", 35.1000, 153.3600],
  ["M9", 35.1000, 158.7600],
  ["M9", 35.1000, 164.1600],
  ["M9", 35.1000, 169.5600],
  ["M9", 35.1000, 174.9600],
  ["M9", 35.1000, 180.3600],
  ["M9", 40.5000, 153.3600],
  ["M9", 40.5000, 158.7600],
  ["M9", 40.5000, 164.1600],
  ["M9", 40.5000, 169.5600],
  ["M9", 40.5000, 174.9600],
  ["M9", 40.5000, 180.3600],
  ["M9", 45.9000, 153.3600],
  ["M9", 45.9000, 158.7600],
  ["M9", 45.9000, 164.1600],
  ["M9", 45.9000, 169.5600],
  ["M9", 45.9000, 174.9600],
  ["M9", 45.9000, 180.3600],
  ["M9", 51.3000, 153.3600],
  ["M9", 51.3000, 158.7600],
  ["M9", 51.3000, 164.1600],
  ["M9", 51.3000, 169.5600],
  ["M9", 51.3000, 174.9600],
  ["M9", 51.3000, 180.3600],
  ["M9", 56.7000, 153.3600],
  ["M9", 56.7000, 158.7600],
  ["M9", 56.7000, 164.1600],
  ["M9", 56.7000, 169.5600],
  ["M9", 56.7000, 174.9600],
  ["M9", 56.7000, 180.3600],
  ["M9", 62.1000, 153.3600],
  ["M9", 62.1000, 158.7600],
  ["M9", 62.1000, 164.1600],
  ["M9", 62.1000, 169.5600],
  ["M9", 62.1000, 174.9600],
  ["M9", 62.1000, 180.3600],
  # pad at (112.509, 102.600)
  ["M9", 99.9000, 88.5600],
  ["M9", 99.9000, 93.9600],
  ["M9", 99.9000, 99.3600],
  ["M9", 99.9000, 104.7600],
  ["M9", 99.9000, 110.1600],
  ["M9", 99.9000, 115.5600],
  ["M9", 105.3000, 88.5600],
  ["M9", 105.3000, 93.9600],
  ["M9", 105.3000, 99.3600],
  ["M9", 105.3000, 104.7600],
  ["M9", 105.3000, 110.1600],
  ["M9", 105.3000, 115.5600],
  ["M9", 110.7000, 88.5600],
  ["M9", 110.7000, 93.9600],
  ["M9", 110.7000, 99.3600],
  ["M9", 110.7000, 104.7600],
  ["M9", 110.7000, 110.1600],
  ["M9", 110.7000, 115.5600],
  ["M9", 116.1000, 88.5600],
  ["M9", 116.1000, 93.9600],
  ["M9", 116.1000, 99.3600],
  ["M9", 116.1000, 104.7600],
  ["M9", 116.1000, 110.1600],
  ["M9", 116.1000, 115.5600],
  ["M9", 121.5000, 88.5600],
  ["M9", 121.5000, 93.9600],
  ["M9", 121.5000, 99.3600],
  ["M9", 121.5000, 104.7600],
  ["M9", 121.5000, 110.1600],
  ["M9", 121.5000, 115.5600],
  ["M9", 126.9000, 88.5600],
  ["M9", 126.9000, 93.9600],
  ["M9", 126.9000, 99.3600],
  ["M9", 126.9000, 104.7600],
  ["M9", 126.9000, 110.1600],
  ["M9", 126.9000, 115.5600],
  # pad at (112.509, 232.200)
  ["M9", 99.9000, 218.1600],
  ["M9", 99.9000, 223.5600],
  ["M9", 99.9000, 228.9600],
  ["M9", 99.9000, 234.3600],
  ["M9", 99.9000, 239.7600],
  ["M9", 99.9000, 245.1600],
  ["M9", 105.3000, 218.1600],
  ["M9", 105.3000, 223.5600],
  ["M9", 105.3000, 228.9600],
  ["M9", 105.3000, 234.3600],
  ["M9", 105.3000, 239.7600],
  ["M9", 105.3000, 245.1600],
  ["M9", 110.7000, 218.1600],
  ["M9", 110.7000, 223.5600],
  ["M9", 110.7000, 228.9600],
  ["M9", 110.7000, 234.3600],
  ["M9", 110.7000, 239.7600],
  ["M9", 110.7000, 245.1600],
  ["M9", 116.1000, 218.1600],
  ["M9", 116.1000, 223.5600],
  ["M9", 116.1000, 228.9600],
  ["M9", 116.1000, 234.3600],
  ["M9", 116.1000, 239.7600],
  ["M9", 116.1000, 245.1600],
  ["M9", 121.5000, 218.1600],
  ["M9", 121.5000, 223.5600],
  ["M9", 121.5000, 228.9600],
  ["M9", 121.5000, 234.3600],
  ["M9", 121.5000, 239.7600],
  ["M9", 121.5000, 245.1600],
  ["M9", 126.9000, 218.1600],
  ["M9", 126.9000, 223.5600],
  ["M9", 126.9000, 228.9600],
  ["M9", 126.9000, 234.3600],
  ["M9", 126.9000, 239.7600],
  ["M9", 126.9000, 245.1600],
  # pad at (177.309, 37.800)
  ["M9", 164.7000, 23.7600],
  ["M9", 164.7000, 29.1600],
  ["M9", 164.7000, 34.5600],
  ["M9", 164.7000, 39.9600],
  ["M9", 164.7000, 45.3600],
  ["M9", 164.7000, 50.7600],
  ["M9", 170.1000, 23.7600],
  ["M9", 170.1000, 29.1600],
  ["M9", 170.1000, 34.5600],
  ["M9", 170.1000, 39.9600],
  ["M9", 170.1000, 45.3600],
  ["M9", 170.1000, 50.7600],
  ["M9", 175.5000, 23.7600],
  ["M9", 175.5000, 29.1600],
  ["M9", 175.5000, 34.5600],
  ["M9", 175.5000, 39.9600],
  ["M9", 175.5000, 45.3600],
  ["M9", 175.5000, 50.7600],
  ["M9", 180.9000, 23.7600],
  ["M9", 180.9000, 29.1600],
  ["M9", 180.9000, 34.5600],
  ["M9", 180.9000, 39.9600],
  ["M9", 180.9000, 45.3600],
  ["M9", 180.9000, 50.7600],
  ["M9", 186.3000, 23.7600],
  ["M9", 186.3000, 29.1600],
  ["M9", 186.3000, 34.5600],
  ["M9", 186.3000, 39.9600],
  ["M9", 186.3000, 45.3600],
  ["M9", 186.3000, 50.7600],
  ["M9", 191.7000, 23.7600],
  ["M9", 191.7000, 29.1600],
  ["M9", 191.7000, 34.5600],
  ["M9", 191.7000, 39.9600],
  ["M9", 191.7000, 45.3600],
  ["M9", 191.7000, 50.7600],
  # pad at (177.309, 167.400)
  ["M9", 164.7000, 153.3600],
  ["M9", 164.7000, 158.7600],
  ["M9", 164.7000, 164.1600],
  ["M9", 164.7000, 169.5600],
  ["M9", 164.7000, 174.9600],
  ["M9", 164.7000, 180.3600],
  ["M9", 170.1000, 153.3600],
  ["M9", 170.1000, 158.7600],
  ["M9", 170.1000, 164.1600],
  ["M9", 170.1000, 169.5600],
  ["M9", 170.1000, 174.9600],
  ["M9", 170.1000, 180.3600],
  ["M9", 175.5000, 153.3600],
  ["M9", 175.5000, 158.7600],
  ["M9", 175.5000, 164.1600],
  ["M9", 175.5000, 169.5600],
  ["M9", 175.5000, 174.9600],
  ["M9", 175.5000, 180.3600],
  ["M9", 180.9000, 153.3600],
  ["M9", 180.9000, 158.7600],
  ["M9", 180.9000, 164.1600],
  ["M9", 180.9000, 169.5600],
  ["M9", 180.9000, 174.9600],
  ["M9", 180.9000, 180.3600],
  ["M9", 186.3000, 153.3600],
  ["M9", 186.3000, 158.7600],
  ["M9", 186.3000, 164.1600],
  ["M9", 186.3000, 169.5600],
  ["M9", 186.3000, 174.9600],
  ["M9", 186.3000, 180.3600],
  ["M9", 191.7000, 153.3600],
  ["M9", 191.7000, 158.7600],
  ["M9", 191.7000, 164.1600],
  ["M9", 191.7000, 169.5600],
  ["M9", 191.7000, 174.9600],
  ["M9", 191.7000, 180.3600],
]
sources.VSS = [
  # pad at (47.709, 102.600)
  ["M9", 32.4000, 91.2600],
  ["M9", 32.4000, 96.6600],
  ["M9", 32.4000, 102.0600],
  ["M9", 32.4000, 107.4600],
  ["M9", 32.4000, 112.8600],
  ["M9", 32.4000, 118.2600],
  ["M9", 37.8000, 91.2600],
  ["M9", 37.8000, 96.6600],
  ["M9", 37.8000, 102.0600],
  ["M9", 37.8000, 107.4600],
  ["M9", 37.8000, 112.8600],
  ["M9", 37.8000, 118.2600],
  ["M9", 43.2000, 91.2600],
  ["M9", 43.2000, 96.6600],
  ["M9", 43.2000, 102.0600],
  ["M9", 43.2000, 107.4600],
  ["M9", 43.2000, 112.8600],
  ["M9", 43.2000, 118.2600],
  ["M9", 48.6000, 91.2600],
  ["M9", 48.6000, 96.6600],
  ["M9", 48.6000, 102.0600],
  ["M9", 48.6000, 107.4600],
  ["M9", 48.6000, 112.8600],
  ["M9", 48.6000, 118.2600],
  ["M9", 54.0000, 91.2600],
  ["M9", 54.0000, 96.6600],
  ["M9", 54.0000, 102.0600],
  ["M9", 54.0000, 107.4600],
  ["M9", 54.0000, 112.8600],
  ["M9", 54.0000, 118.2600],
  ["M9", 59.4000, 91.2600],
  ["M9", 59.4000, 96.6600],
  ["M9", 59.4000, 102.0600],
  ["M9", 59.4000, 107.4600],
  ["M9", 59.4000, 112.8600],
  ["M9", 59.4000, 118.2600],
  # pad at (47.709, 232.200)
  ["M9", 32.4000, 220.8600],
  ["M9", 32.4000, 226.2600],
  ["M9", 32.4000, 231.6600],
  ["M9", 32.4000, 237.0600],
  ["M9", 32.4000, 242.4600],
  ["M9", 32.4000, 247.8600],
  ["M9", 37.8000, 220.8600],
  ["M9", 37.8000, 226.2600],
  ["M9", 37.8000, 231.6600],
  ["M9", 37.8000, 237.0600],
  ["M9", 37.8000, 242.4600],
  ["M9", 37.8000, 247.8600],
  ["M9", 43.2000, 220.8600],
  ["M9", 43.2000, 226.2600],
  ["M9", 43.2000, 231.6600],
  ["M9", 43.2000, 237.0600],
  ["M9", 43.2000, 242.4600],
  ["M9", 43.2000, 247.8600],
  ["M9", 48.6000, 220.8600],
  ["M9", 48.6000, 226.2600],
  ["M9", 48.6000, 231.6600],
  ["M9", 48.6000, 237.0600],
  ["M9", 48.6000, 242.4600],
  ["M9", 48.6000, 247.8600],
  ["M9", 54.0000, 220.8600],
  ["M9", 54.0000, 226.2600],
  ["M9", 54.0000, 231.6600],
  ["M9", 54.0000, 237.0600],
  ["M9", 54.0000, 242.4600],
  ["M9", 54.0000, 247.8600],
  ["M9", 59.4000, 220.8600],
  ["M9", 59.4000, 226.2600],
  ["M9", 59.4000, 231.6600],
  ["M9", 59.4000, 237.0600],
  ["M9", 59.4000, 242.4600],
  ["M9", 59.4000, 247.8600],
  # pad at (112.509, 37.800)
  ["M9", 97.2000, 26.4600],
  ["M9", 97.2000, 31.8600],
  ["M9", 97.2000, 37.2600],
  ["M9", 97.2000, 42.6600],
  ["M9", 97.2000, 48.0600],
  ["M9", 97.2000, 53.4600],
  ["M9", 102.6000, 26.4600],
  ["M9", 102.6000, 31.8600],
  ["M9", 102.6000, 37.2600],
  ["M9", 102.6000, 42.6600],
  ["M9", 102.6000, 48.0600],
  ["M9", 102.6000, 53.4600],
  ["M9", 108.0000, 26.4600],
  ["M9", 108.0000, 31.8600],
  ["M9", 108.0000, 37.2600],
  ["M9", 108.0000, 42.6600],
  ["M9", 108.0000, 48.0600],
  ["M9", 108.0000, 53.4600],
  ["M9", 113.4000, 26.4600],
  ["M9", 113.4000, 31.8600],
  ["M9", 113.4000, 37.2600],
  ["M9", 113.4000, 42.6600],
  ["M9", 113.4000, 48.0600],
  ["M9", 113.4000, 53.4600],
  ["M9", 118.8000, 26.4600],
  ["M9", 118.8000, 31.8600],
  ["M9", 118.8000, 37.2600],
  ["M9", 118.8000, 42.6600],
  ["M9", 118.8000, 48.0600],
  ["M9", 118.8000, 53.4600],
  ["M9", 124.2000, 26.4600],
  ["M9", 124.2000, 31.8600],
  ["M9", 124.2000, 37.2600],
  ["M9", 124.2000, 42.6600],
  ["M9", 124.2000, 48.0600],
  ["M9", 124.2000, 53.4600],
  # pad at (112.509, 167.400)
  ["M9", 97.2000, 156.0600],
  ["M9", 97.2000, 161.4600],
  ["M9", 97.2000, 166.8600],
  ["M9", 97.2000, 172.2600],
  ["M9", 97.2000, 177.6600],
  ["M9", 97.2000, 183.0600],
  ["M9", 102.6000, 156.0600],
  ["M9", 102.6000, 161.4600],
  ["M9", 102.6000, 166.8600],
  ["M9", 102.6000, 172.2600],
  ["M9", 102.6000, 177.6600],
  ["M9", 102.6000, 183.0600],
  ["M9", 108.0000, 156.0600],
  ["M9", 108.0000, 161.4600],
  ["M9", 108.0000, 166.8600],
  ["M9", 108.0000, 172.2600],
  ["M9", 108.0000, 177.6600],
  ["M9", 108.0000, 183.0600],
  ["M9", 113.4000, 156.0600],
  ["M9", 113.4000, 161.4600],
  ["M9", 113.4000, 166.8600],
  ["M9", 113.4000, 172.2600],
  ["M9", 113.4000, 177.6600],
  ["M9", 113.4000, 183.0600],
  ["M9", 118.8000, 156.0600],
  ["M9", 118.8000, 161.4600],
  ["M9", 118.8000, 166.8600],
  ["M9", 118.8000, 172.2600],
  ["M9", 118.8000, 177.6600],
  ["M9", 118.8000, 183.0600],
  ["M9", 124.2000, 156.0600],
  ["M9", 124.2000, 161.4600],
  ["M9", 124.2000, 166.8600],
  ["M9", 124.2000, 172.2600],
  ["M9", 124.2000, 177.6600],
  ["M9", 124.2000, 183.0600],
  # pad at (177.309, 102.600)
  ["M9", 162.0000, 91.2600],
  ["M9", 162.0000, 96.6600],
  ["M9", 162.0000, 102.0600],
  ["M9", 162.0000, 107.4600],
  ["M9", 162.0000, 112.8600],
  ["M9", 162.0000, 118.2600],
  ["M9", 167.4000, 91.2600],
  ["M9", 167.4000, 96.6600],
  ["M9", 167.4000, 102.0600],
  ["M9", 167.4000, 107.4600],
  ["M9", 167.4000, 112.8600],
  ["M9", 167.4000, 118.2600],
  ["M9", 172.8000, 91.2600],
  ["M9", 172.8000, 96.6600],
  ["M9", 172.8000, 102.0600],
  ["M9", 172.8000, 107.4600],
  ["M9", 172.8000, 112.8600],
  ["M9", 172.8000, 118.2600],
  ["M9", 178.2000, 91.2600],
  ["M9", 178.2000, 96.6600],
  ["M9", 178.2000, 102.0600],
  ["M9", 178.2000, 107.4600],
  ["M9", 178.2000, 112.8600],
  ["M9", 178.2000, 118.2600],
  ["M9", 183.6000, 91.2600],
  ["M9", 183.6000, 96.6600],
  ["M9", 183.6000, 102.0600],
  ["M9", 183.6000, 107.4600],
  ["M9", 183.6000, 112.8600],
  ["M9", 183.6000, 118.2600],
  ["M9", 189.0000, 91.2600],
  ["M9", 189.0000, 96.6600],
  ["M9", 189.0000, 102.0600],
  ["M9", 189.0000, 107.4600],
  ["M9", 189.0000, 112.8600],
  ["M9", 189.0000, 118.2600],
  # pad at (177.309, 232.200)
  ["M9", 162.0000, 220.8600],
  ["M9", 162.0000, 226.2600],
  ["M9", 162.0000, 231.6600],
  ["M9", 162.0000, 237.0600],
  ["M9", 162.0000, 242.4600],
  ["M9", 162.0000, 247.8600],
  ["M9", 167.4000, 220.8600],
  ["M9", 167.4000, 226.2600],
  ["M9", 167.4000, 231.6600],
  ["M9", 167.4000, 237.0600],
  ["M9", 167.4000, 242.4600],
  ["M9", 167.4000, 247.8600],
  ["M9", 172.8000, 220.8600],
  ["M9", 172.8000, 226.2600],
  ["M9", 172.8000, 231.6600],
  ["M9", 172.8000, 237.0600],
  ["M9", 172.8000, 242.4600],
  ["M9", 172.8000, 247.8600],
  ["M9", 178.2000, 220.8600],
  ["M9", 178.2000, 226.2600],
  ["M9", 178.2000, 231.6600],
  ["M9", 178.2000, 237.0600],
  ["M9", 178.2000, 242.4600],
  ["M9", 178.2000, 247.8600],
  ["M9", 183.6000, 220.8600],
  ["M9", 183.6000, 226.2600],
  ["M9", 183.6000, 231.6600],
  ["M9", 183.6000, 237.0600],
  ["M9", 183.6000, 242.4600],
  ["M9", 183.6000, 247.8600],
  ["M9", 189.0000, 220.8600],
  ["M9", 189.0000, 226.2600],
  ["M9", 189.0000, 231.6600],
  ["M9", 189.0000, 237.0600],
  ["M9", 189.0000, 242.4600],
  ["M9", 189.0000, 247.8600],
]
