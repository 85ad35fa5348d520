include = ["signoff/bpe_top_1g.limits.toml", "signoff/bpe_top_1g.power.toml", "signoff/bpe_top.common.toml"]
design = "designs/bpe_top_1g_format_errors.json"

# the partitions' views after their own ECO rounds
[vars]
bank_views = "build/1g/bank/eco/views"
packer_views = "build/1g/packer/eco/views"

# the FORMAT_ERRORS register patched into the routed 1 GHz top, proved
# against the patched RTL's synthesis netlist
[files]
synth = "build/1g/top/format_errors/synth/1_2_yosys.v"
def = "build/1g/top/format_errors/6_final.def"
gds = "build/1g/top/format_errors/6_final.gds"

[frozen]
start = "build/1g/top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "fe_*",
  "u_register_file.format_errors*",
  "u_batch_control.control_format_error*",
  "u_batch_control.batch_format_error*",
  "u_host_parser.format_error*",
]
reason = "the functional ECO adds the FORMAT_ERRORS register and its logic as fe_ cells, and the new registers join the clock tree as sinks"

# the core clock at 1000 ps, with 34.5 ps of setup uncertainty, above the locked 30 ps
[[mode]]
name = "func"
sdc = ["flow/constraints/bpe_top_1g.sdc"]
vars = { CORE_PERIOD_PS = "1000.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/bpe_top_1g.sdc"]
vars = { CORE_PERIOD_PS = "1000.0" }

# 1 GHz
[[goal]]
figure = "period_ns"
max = 1.0
