source [file join [file dirname [info script]] top_lane_trunk.tcl]

# port budgets against the built tree, then repair with them
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# In shift and capture rst_n and ring_rst_n reach their synchronizers' reset
# pins with a removal check that the flow's constraints leave out, because
# outside scan both ports have a hold false path. The check missed by 0.01 ns
# (rst_n, the top alone) and 0.07 ns (ring_rst_n, flat across the lanes) at
# the fast corner, so a delay cell stands ahead of each of those four pins.
foreach pin [get_pins -of_objects [get_cells {u_rst_core.stage* u_rst_ring.stage*}] -filter "lib_pin_name == RESET_B"] {
  set_dont_touch [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name rst_hold -net_name rst_hold]
}

# The ring ports have the same gap: the flow times them against ring_clk, and
# shift and capture against clk, which reaches the ring flops through their
# test clock mux. Their hold there missed by 0.02 ns at the fast corner, so
# each takes a delay cell behind its port buffer.
foreach port [get_ports {ring_in_valid ring_in_data[*]}] {
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
  set buffered [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
  set_dont_touch [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $buffered \
    -buffer_name ring_in_hold -net_name ring_in_hold]
}

repair_timing_helper
detailed_placement
