# Tie one bank flop's scan input low, which cuts its chain
/^ SDFH[^ ]* \\g_bus\[0\]\.u_station\.north_data\[100\]\$_DFFE_PP_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
