# Tie one bank flop's scan enable low, so it loads its data input while the chain shifts
/^ SDFH[^ ]* \\g_bus\[0\]\.u_station\.north_data\[100\]\$_DFFE_PP_ /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
