# Bad case for flat timing: one credit output's delays taken off, so that its endpoint is unconstrained.
# Flat timing must stop with FLAT FAIL on the unconstrained endpoint (make flat-timing-cases).
unset_output_delay -clock clk [get_ports crd_valid]
