# expect: both enables high
# Neither half waits for the other to go idle, at its request or at its enable, so both clocks reach the root during
# a rate change.
s/\.C(\(hi_lo_busy\|lo_hi_busy\))/.C(1'b0)/
s/\.B(\(hi_lo_busy\|lo_hi_busy\))/.B(1'b0)/
