include = ["signoff/bpe_top_1g.limits.toml", "signoff/bpe_top_1g.power.toml", "signoff/bpe_top.common.toml", "$frozen_table"]
design = "designs/bpe_top_1g_format_errors.json"

# the partitions' views after their own ECO rounds
[vars]
# [frozen] with the exceptions of this layout, written by eco/format_errors/frozen.py
frozen_table = "build/1g/top/format_errors/frozen.toml"
bank_views = "build/1g/bank/eco/views"
packer_views = "build/1g/packer/eco/views"

# the FORMAT_ERRORS register patched into the routed 1 GHz top, proved
# against the patched RTL's synthesis netlist
[files]
synth = "build/1g/top/format_errors/synth/1_2_yosys.v"
def = "build/1g/top/format_errors/6_final.def"
gds = "build/1g/top/format_errors/6_final.gds"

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
