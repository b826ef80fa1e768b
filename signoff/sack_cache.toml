# The drop is fed at the chip's bumps on the M9 straps. Their points come from
# signoff/sack_cache_bumps.tcl (make signoff-bumps), and must be written again
# whenever the die or the grid moves.
include = ["signoff/sack_cache.limits.toml", "signoff/sack_cache.bumps.toml"]
design = "design.json"

# The top's checks run several times longer than the partition's, so every
# tool gets three times its usual time-out.
patience = 3

[files]
synth = "build/sack_cache/synth.v"
odb = "build/sack_cache/7_final.odb"
gds = "build/sack_cache/sack_cache.gds"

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

# hresetn is released synchronously to hclk and keeps the bus inputs' budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.900]

# Partitions and their SRAMs
# The levels check reads the partition's own whole run, which make signoff
# writes to build/signoff/sack_bank.
[[macro]]
name = "sack_bank"
lef = "build/sack_bank/sack_bank.lef"
gds = "build/sack_bank/sack_bank.gds"
lib = { SS = "build/sack_bank/sack_bank_SS.lib", TT = "build/sack_bank/sack_bank_TT.lib", FF = "build/sack_bank/sack_bank_FF.lib" }
report = "build/signoff/sack_bank/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is an asynchronous pin, synchronized to clk for assertion and release"

# AHB-Lite request into the core
# hresetn gates the request level ahead of the core's request synchronizer,
# so that nothing that the slave samples after the fall reaches the core
# (Interface, Fabric reset alone).
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_registers.u_request_sync.stage1_reg"]
reason = "the fabric reset's fall drops the AHB-Lite request level into the core's two-flop synchronizer, which resolves it like the request; its rise comes while the slave's reset holds the request register low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_reg"]
reason = "request level of the four-phase handshake into the core's two-flop synchronizer, gated by hresetn so that it falls with the fabric reset"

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
reason = "read word without reset, loaded only at an access and held until the request falls, and loaded into ahb_hrdata only after the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis puts in scan flops with their enable on scan_en, and the chains are stitched by location after global placement"

# The partitions' scan inputs join the top's chains at the same step. A
# partition reads them only while scan_en is 1.
[[inserted]]
hold = { "u_bank*/scan_in*" = 0 }
stage = "layout"
reason = "each partition's scan_in is rewired onto the top's chains after global placement and is read only in shift"

# Lockup latches
# The placement stage puts one on each side of every partition in chains 0
# to 7 (flow/scan_top.tcl).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses between the top's clock tree and a partition's, transparent while clk is low ahead of a partition and while clk is high after it, so that each crossing is sampled half a cycle from its launch; they pass scan data only"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["arr_data[54]", "arr_data[55]", "arr_data[56]", "arr_data[57]", "arr_data[58]", "arr_data[59]", "arr_data[60]", "arr_data[61]", "arr_data[62]", "arr_data[63]"]
reason = "reserved bits 63:54 of the arrival word, which the cache ignores (Interface, Arrival word)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are both transfers, so only bit 1 of htrans is decoded"

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
    "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "no register has a writable field above bit 8 (Interface, Registers)"
