# ----------------------------------------------------------------------------
# mode_endpoints_no_clock.sdc    Bad input: both clocks on no port
# ----------------------------------------------------------------------------

# Virtual clocks reach no register, so the mode times nothing.
create_clock -name core_clk -period 10000
create_clock -name ring_clk -period 10000

set_load 10 [all_outputs]
