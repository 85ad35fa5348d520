include = ["signoff/bpe_top.limits.toml", "signoff/bpe_top.power.toml", "signoff/bpe_top.common.toml"]
design = "designs/bpe_top_eco_format_errors.json"

# the partitions' views after their own ECO rounds
[vars]
bank_views = "build/bank/eco/views"
packer_views = "build/packer/eco/views"

# the FORMAT_ERRORS register patched into the routed 900 MHz top, proved
# against the patched RTL's synthesis netlist
[files]
synth = "build/top/format_errors/synth/1_2_yosys.v"
def = "build/top/format_errors/6_final.def"
gds = "build/top/format_errors/6_final.gds"

[frozen]
start = "build/top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the patch's registers, new sinks of the clock tree
  "u_register_file.format_errors*",
  "u_batch_control.control_format_error*",
  "u_batch_control.batch_format_error*",
  "u_host_parser.format_error*",
  # cells that the patch left without loads
  "_17416_", "_17420_", "_17422_", "_17423_", "_17432_", "_17435_", "_17436_", "_17507_",
  "_17514_", "_17521_", "_17528_", "_17535_", "_17542_", "_17549_", "_20257_", "_21072_",
  "load_slew10428", "load_slew10625", "load_slew10815", "load_slew10816", "load_slew10898",
  "load_slew11053", "load_slew11491", "load_slew8016", "load_slew8030", "rebuffer3073",
  "rebuffer3399",
]
reason = "the functional ECO joins the FORMAT_ERRORS registers to the clock tree as sinks and removes the cells that it leaves without loads; the repair round may move a resized cell to a legal site"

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
