# file: rtl/cte.v
# expect: link_rst fell while core_rst is not 1
# The core reset chain no longer takes rst_n, so link_rst releases the port reset flops while their D, core_rst, is
# not high.
s/\.arst_n(rst_n),/.arst_n(1'b1),/
