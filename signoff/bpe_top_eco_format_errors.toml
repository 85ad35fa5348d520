include = ["signoff/bpe_top.limits.toml", "signoff/bpe_top.power.toml", "signoff/bpe_top.common.toml", "$frozen_table"]
design = "designs/bpe_top_eco_format_errors.json"

# the partitions' views after their own ECO rounds
[vars]
# [frozen] with the exceptions of this layout, written by eco/format_errors/frozen.py
frozen_table = "build/top/format_errors/frozen.toml"
bank_views = "build/bank/eco/views"
packer_views = "build/packer/eco/views"

# the FORMAT_ERRORS register patched into the routed 900 MHz top, proved
# against the patched RTL's synthesis netlist
[files]
synth = "build/top/format_errors/synth/1_2_yosys.v"
def = "build/top/format_errors/6_final.def"
gds = "build/top/format_errors/6_final.gds"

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
