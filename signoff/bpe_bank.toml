include = ["signoff/bpe_bank.limits.toml", "signoff/bpe_bank.common.toml"]
design = "designs/bpe_bank.json"

[files]
synth = "build/bank/results/1_2_yosys.v"
def = "build/bank/results/6_final.def"
gds = "build/bank/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bpe_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bpe_bank.sdc"]
