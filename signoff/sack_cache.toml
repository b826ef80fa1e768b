include = "signoff/sack_cache.limits.toml"
design = "design.json"

[files]
synth = "build/sack_cache/synth.v"

# Modes
# Each mode's SDC holds scan_en and test_mode by case analysis.
[[mode]]
name = "func"
sdc = ["constraints/sack_cache/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sack_cache/shift.sdc"]

# Port budgets beyond the specification's
# Scan ports keep half of their clock's period outside in functional mode,
# and every port half of the 10 ns shift period in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Partitions and their SRAMs
# The partition's Liberty joins once views exist at every corner.
[[macro]]
name = "sack_bank"
lef = "build/sack_bank/sack_bank.lef"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized in its own domain for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode passes both resets around their synchronizers, so in shift they are tester inputs timed at the shift clock"

# AHB-Lite request into the core
[[crossing]]
scheme = "synchroniser"
from = ["request_reg"]
reason = "request level of the four-phase handshake into the core's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_address*", "request_write_reg", "request_data*"]
reason = "held from launch until the acknowledge returns, and read by the core only after the synchronized request"

# Core answer to the fabric
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "core_ready_reg"]
reason = "acknowledge level of the handshake and the core's ready level, each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["read_data*"]
reason = "read word held by the core until the request falls, and loaded into ahb_hrdata only after the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis puts in scan flops with their enable on scan_en, and the chains are stitched by location after global placement"
