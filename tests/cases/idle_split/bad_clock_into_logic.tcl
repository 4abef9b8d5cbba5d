# An input of a NAND gate is moved onto the root buffer's output net, so the
# clock reaches logic that is neither a buffer, a gate nor a register.
set root [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] 0]] -filter "direction == output"]]
set input [lindex [get_pins -of_objects [lindex [get_cells -filter "ref_name =~ NAND2*"] 0] -filter "direction == input"] 0]
set iterm [sta::sta_to_db_pin $input]
$iterm disconnect
$iterm connect [sta::sta_to_db_net $root]
