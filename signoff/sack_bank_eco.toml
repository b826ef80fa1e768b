# Bank partition with the NACK threshold ECO
include = "signoff/sack_bank.limits.toml"
design = "eco/sack_bank.json"

# The ECO database is the frozen routed partition with the new logic placed
# and routed into it (make eco-sack_bank). The synthesized netlist is the
# patched RTL through the frozen synthesis, which the final netlist is proved
# against.
[files]
synth = "build/eco/sack_bank/synth.v"
odb = "build/eco/sack_bank/7_final.odb"
gds = "build/eco/sack_bank/sack_bank.gds"

# The partition keeps its ports, pins, outline, placement and clock tree.
# The ECO adds the pin registers of K with their port buffers, which join the
# tree at the enable's pin register, and the threshold compare beside the
# NACK scan.
[frozen]
start = "build/sack_bank/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["cfg_nack_k_pin*"]
reason = "the four pin registers of cfg_nack_k that the NACK threshold ECO adds join the clock tree at the enable's pin register; the ECO's port buffers and compare gates change no kept item"

# Modes
# Each mode's SDC holds scan_en and test_mode by case analysis.
[[mode]]
name = "func"
sdc = ["constraints/sack_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sack_bank/shift.sdc"]

# Port budgets, as for the frozen partition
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
model = ["build/eco/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis puts in scan flops with their enable on scan_en, and the chains are stitched by location after global placement"

# cfg_nack_k is read once the threshold rule is in.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode acts only on the top's reset synchronizers, of which the partition has none"
