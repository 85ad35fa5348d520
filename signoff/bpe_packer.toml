include = ["signoff/bpe_packer.limits.toml", "signoff/bpe_packer.common.toml"]
design = "designs/bpe_packer.json"

[files]
synth = "build/packer/results/1_2_yosys.v"
def = "build/packer/results/6_final.def"
gds = "build/packer/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bpe_packer.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bpe_packer.sdc"]
