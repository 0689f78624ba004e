# expect: both enables high
# Each half checks the other only at its request input, so a request already inside its synchronizer still opens
# its gate after a short excursion of phy_rate_sel.
s/\.B(\(hi_lo_busy\|lo_hi_busy\))/.B(1'b0)/
