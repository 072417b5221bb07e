# Add a declaration that the chain tracer does not read
/^ input \[3:0\] scan_in;$/a\
 supply0 scan_ground;
