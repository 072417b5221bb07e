# Bad case for flat timing: one partition's clock pin held low, so its registers get no clock.
# Flat timing must stop with FLAT FAIL on the unclocked register pins (make flat-timing-cases).
set_case_analysis 0 [get_pins u_bank3/clk]
