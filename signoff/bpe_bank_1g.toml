include = "signoff/bpe_bank.limits.toml"
design = "designs/bpe_bank_1g.json"

# the ECO layout, proved against the frozen synthesis netlist
[files]
synth = "build/1g/bank/results/1_2_yosys.v"
def = "build/1g/bank/eco/6_final.def"
gds = "build/1g/bank/eco/6_final.gds"

# 900 MHz timing ECO on the routed base: sizes, flavours and buffers only
[frozen]
start = "build/1g/bank/results/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# activity of the top's workload run, in functional mode
[power]
mode = "func"

# the core clock at 1111.1 ps, with the locked 34.5 ps of setup uncertainty
[[mode]]
name = "func"
sdc = ["flow/constraints/bpe_bank_1g.sdc"]
vars = { CORE_PERIOD_PS = "1000.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/bpe_bank_1g.sdc"]
vars = { CORE_PERIOD_PS = "1000.0" }

# 900 MHz
[[goal]]
figure = "period_ns"
max = 1.0

# partition ports: the top takes 60% of the period outside every pin flop
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the packer's memory, which the bench around the bank simulates
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
