include = ["signoff/bpe_top_1g.limits.toml", "signoff/bpe_top_1g.power.toml", "signoff/bpe_top.common.toml"]
design = "designs/bpe_top_1g.json"

# the partitions' views after their own ECO rounds
[vars]
bank_views = "build/1g/bank/eco/views"
packer_views = "build/1g/packer/eco/views"

# the 1 GHz layout after its timing ECO, proved against its own synthesis netlist
[files]
synth = "build/1g/top/results/1_2_yosys.v"
def = "build/1g/top/eco/6_final.def"
gds = "build/1g/top/eco/6_final.gds"

# 1 GHz timing ECO on the routed 1 GHz layout: sizes, flavours and buffers only
[frozen]
start = "build/1g/top/results/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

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
