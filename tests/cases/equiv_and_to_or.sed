# Turn the first two-input AND gate of the placed netlist into an OR gate
# expect: exit 1
0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
