include = "signoff/bpe_packer.limits.toml"
design = "designs/bpe_packer.json"

[files]
synth = "build/packer/results/1_2_yosys.v"
def = "build/packer/results/6_final.def"
gds = "build/packer/results/6_final.gds"

# activity of the top's workload run, in functional mode
[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["flow/constraints/bpe_packer.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bpe_packer.sdc"]

# partition ports: the top takes 60% of the period outside every pin flop
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# memories
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# the banks' memories, which the bench around the packer simulates
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
