# The bank's constraints with one output left free and one that names no port
source flow/constraints/bpe_bank.sdc
unset_output_delay -clock core_clk -max [get_ports res_valid]
unset_output_delay -clock core_clk -min [get_ports res_valid]
set_false_path -to [get_ports no_such_port]
