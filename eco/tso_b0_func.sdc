# B0 functional mode: read after constraints/tso_func.sdc at 870 ps (TSO_CLK_PERIOD)
# The functional constraints derive the setup uncertainty as 3% of the period, 26.1 ps at 870 ps, which lies below the specification's least value of 27.3 ps for the core clock. B0 keeps the A0 value.
set_clock_uncertainty -setup 27.3 [get_clocks clk]
