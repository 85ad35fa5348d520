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
  # the patch's registers, new sinks of the clock tree
  "u_register_file.format_errors*",
  "u_batch_control.control_format_error*",
  "u_batch_control.batch_format_error*",
  "u_host_parser.format_error*",
  # cells that the patch left without loads
  "_17334_", "_17335_", "_17336_", "_17344_", "_17354_", "_17357_", "_17358_", "_17427_",
  "_17630_", "_20262_", "_21052_", "load_slew10232", "load_slew10298", "load_slew7654",
  "load_slew8397", "load_slew8866", "load_slew8867", "load_slew9496", "load_slew9827",
  "load_slew9854", "rebuffer10916", "rebuffer2592", "rebuffer2958", "rebuffer592",
  # resized by the repair round and legalized a few sites aside
  "load_slew9974",
]
reason = "the functional ECO joins the FORMAT_ERRORS registers to the clock tree as sinks and removes the cells that it leaves without loads; the repair round may move a resized cell to a legal site"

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
