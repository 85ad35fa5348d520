include = ["signoff/bpe_top.limits.toml", "signoff/bpe_top.power.toml", "signoff/bpe_top.common.toml"]
design = "design.json"

# partition views, from each partition's own flow
[vars]
bank_views = "build/bank/views"
packer_views = "build/packer/views"

[files]
synth = "build/top/results/1_2_yosys.v"
def = "build/top/results/6_final.def"
gds = "build/top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bpe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bpe_top.sdc"]
