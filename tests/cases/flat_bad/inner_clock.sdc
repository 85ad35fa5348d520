# The top's constraints with a second clock on the root of the packer's own
# tree, so that the packer's registers stay clocked while the flat run holds
# the partitions' clock inputs off and the port budgets would count from them
source flow/constraints/bpe_top.sdc
set root_pin [get_pins -of_objects [get_nets u_packer/clk] -filter "direction == input"]
create_clock -name packer_clk -period 1149.4 [get_pins -of_objects [get_cells -of_objects $root_pin] -filter "direction == output"]
