# Tables that every top configuration shares
# Each including file must set bank_views and packer_views under [vars]. An
# unset one stays as literal text, and neither validate nor the design check
# reports it.

# the flat top reads five partitions' layouts in each session
patience = 3

# scan ports, 40% of their clock's period outside (the specification gives no budget)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# hardened partitions
[[macro]]
name = "bpe_bank"
lef = "$bank_views/bpe_bank.lef"
gds = "$bank_views/bpe_bank.gds"
lib = { slow = "$bank_views/bpe_bank_SS.lib", typical = "$bank_views/bpe_bank_TT.lib", fast = "$bank_views/bpe_bank_FF.lib" }

[[macro]]
name = "bpe_packer"
lef = "$packer_views/bpe_packer.lef"
gds = "$packer_views/bpe_packer.gds"
lib = { slow = "$packer_views/bpe_packer_SS.lib", typical = "$packer_views/bpe_packer_TT.lib", fast = "$packer_views/bpe_packer_FF.lib" }

# memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# inputs that the engine does not use
[[allow]]
what = "unread_input"
names = ["host_tkeep"]
reason = "the record lengths come from the put headers, so tkeep is not used"

[[allow]]
what = "unread_input"
names = ["lkup_req_hash[23]", "lkup_req_hash[24]", "lkup_req_hash[25]", "lkup_req_hash[26]", "lkup_req_hash[27]", "lkup_req_hash[28]", "lkup_req_hash[29]", "lkup_req_hash[30]", "lkup_req_hash[31]"]
reason = "bank, bucket and tag take hash bits 22:0 only"

# resets, asserted asynchronously at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, each synchronized in both clock domains"

# ring to core and back, toggle handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_register_file.acknowledge_toggle"]
reason = "request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame", "u_register_file.response_error", "u_register_file.response_data"]
reason = "request and answer held until the far side has seen the toggle"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after the first global placement"
