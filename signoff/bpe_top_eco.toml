include = ["signoff/bpe_top.limits.toml", "signoff/bpe_top.power.toml", "signoff/bpe_top.common.toml"]
design = "designs/bpe_top_eco.json"

# the partitions' views after their own ECO rounds
[vars]
bank_views = "build/bank/eco/views"
packer_views = "build/packer/eco/views"

# the ECO layout, proved against the frozen synthesis netlist
[files]
synth = "build/top/results/1_2_yosys.v"
def = "build/top/eco/6_final.def"
gds = "build/top/eco/6_final.gds"

# 900 MHz timing ECO on the routed base: sizes, flavours and buffers only
[frozen]
start = "build/top/results/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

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
