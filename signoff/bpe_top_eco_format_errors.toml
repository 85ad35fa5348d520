include = ["signoff/bpe_top.limits.toml", "signoff/bpe_top.power.toml", "signoff/bpe_top.common.toml"]
design = "designs/bpe_top_eco_format_errors.json"

# the partitions' views after their own ECO rounds
[vars]
bank_views = "build/bank/eco/views"
packer_views = "build/packer/eco/views"

# the FORMAT_ERRORS register patched into the routed 900 MHz top, proved
# against the patched RTL's synthesis netlist
[files]
synth = "build/top/format_errors/synth/1_2_yosys.v"
def = "build/top/format_errors/6_final.def"
gds = "build/top/format_errors/6_final.gds"

[frozen]
start = "build/top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "fe_*",
  "u_register_file.format_errors*",
  "u_batch_control.control_format_error*",
  "u_batch_control.batch_format_error*",
  "u_host_parser.format_error*",
]
reason = "the functional ECO adds the FORMAT_ERRORS register and its logic as fe_ cells, and the new registers join the clock tree as sinks"

# the core clock at 1111.1 ps, with the locked 34.5 ps of setup uncertainty
[[mode]]
name = "func"
sdc = ["eco/constraints/bpe_top.sdc"]
vars = { CORE_PERIOD_PS = "1111.1" }

[[mode]]
name = "shift"
sdc = ["eco/constraints/bpe_top.sdc"]
vars = { CORE_PERIOD_PS = "1111.1" }

# 900 MHz
[[goal]]
figure = "period_ns"
max = 1.1111
