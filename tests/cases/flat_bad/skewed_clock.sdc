# The top's constraints with the root buffer of u_bank3's own tree 150 ps
# slower, so that skew alone breaks its limit while insertion stays below 595 ps
source flow/constraints/bpe_top.sdc
set root_pin [get_pins -of_objects [get_nets u_bank3/clk] -filter "direction == input"]
set root [get_cells -of_objects $root_pin]
set_assigned_delay -cell -from [get_pins [get_full_name $root]/A] -to [get_pins [get_full_name $root]/Y] 150
