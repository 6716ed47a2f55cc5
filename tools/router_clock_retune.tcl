# the router's retune of a built clock tree, by skew alone, on the present wires
repair_clock_tree -max_skew $::env(CLOCK_RETUNE_SKEW) -no_timing -rounds 4
