# Read after the slice's functional constraints, this takes another 80 ps of core_clk's setup
# margin, more than any flat path has, so that the flat timing judge must fail.
set_clock_uncertainty -setup 102.3 [get_clocks core_clk]
