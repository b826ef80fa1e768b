include = "signoff/sack_bank.limits.toml"
design = "designs/sack_bank.json"

[files]
synth = "build/sack_bank/synth.v"
odb = "build/sack_bank/7_final.odb"
gds = "build/sack_bank/sack_bank.gds"

# The drop is fed over the M6 supply pins, where the top lands its M7
# straps, so no sources are given.

# Modes
# Each mode's SDC holds scan_en and test_mode by case analysis.
[[mode]]
name = "func"
sdc = ["constraints/sack_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sack_bank/shift.sdc"]

# Port budgets
# The spine drives and loads every pin as the top's ports are driven and
# loaded. Every port is registered next to its pin and faces a spine
# register, so each side of the pin keeps half of the cycle: 420 ps outside in
# functional mode, and 5 ns of the 10 ns shift period.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis puts in scan flops with their enable on scan_en, and the chains are stitched by location after global placement"

# Inputs with no function in this revision
[[allow]]
what = "unread_input"
names = ["cfg_nack_k", "test_mode"]
reason = "NACK_K is stored and wired to every bank but has no effect until the threshold rule is added (Interface, Update rule), and test_mode acts only on the top's reset synchronizers, of which the partition has none"
