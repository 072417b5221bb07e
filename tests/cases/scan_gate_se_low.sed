# Tie the test enable of partition 3's clock gate low, so the partition's flops stop while the chains shift
/^ ICG[^ ]* \\u_clock\.g_gate\[3\]\.u_gate\.u_cell /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
