include = "signoff/rxb_top.limits.toml"
design = "designs/rxb_top.json"
# the top is read flat with its eight partitions, so every tool gets three times its usual time
patience = 3

# the partition's abstract, from the bank flow
[vars]
bank_views = "build/rxb_bank/views"
top_build = "build/rxb_top"

[files]
synth = "$top_build/synth.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_top.sdc"]

# clock and reset drivers
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

# functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = "cons*_ready"
modes = ["shift"]
input_ns = [0.0, 0.495]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cons*"
modes = ["shift"]
output_ns = [0.0, 0.470]
load_ff = 4.0

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "crd_*"
modes = ["shift"]
output_ns = [0.0, 0.375]
load_ff = 4.0

# scan ports in functional mode, where scan_en is held low and scan_out follows the end of its chain
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 4.0

# hardened partition, placed eight times
[[macro]]
name = "rxb_bank"
lef = "$bank_views/rxb_bank.lef"
gds = "build/rxb_bank/6_final.gds"
lib = { slow = "$bank_views/rxb_bank_SS.lib", typical = "$bank_views/rxb_bank_TT.lib", fast = "$bank_views/rxb_bank_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan ports and the partitions' scan inputs off; the sixteen chains through the partitions and the top's own flops are made in layout, and a partition reads its scan inputs only while scan_en is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the top and clears only the reset synchronizer and the reset stages of the eight partitions and the core, which release from the synchronized reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "shift mode keeps the same reset synchronizer, which scan leaves out of the chains"

# bumps on every other M9 strap of each rail, 50.4 um apart both ways, as the grid stage lists them in
# reports/bumps.txt; the list follows the die and is copied again when the partition outline changes
[power]
sources.VDD = [
  ["M9", 8.6, 25.2], ["M9", 8.6, 75.6], ["M9", 8.6, 126.0], ["M9", 8.6, 176.4],
  ["M9", 8.6, 226.8], ["M9", 8.6, 277.2], ["M9", 8.6, 327.6], ["M9", 8.6, 378.0],
  ["M9", 8.6, 428.4], ["M9", 8.6, 478.8], ["M9", 8.6, 529.2], ["M9", 8.6, 579.6],
  ["M9", 59.0, 25.2], ["M9", 59.0, 75.6], ["M9", 59.0, 126.0], ["M9", 59.0, 176.4],
  ["M9", 59.0, 226.8], ["M9", 59.0, 277.2], ["M9", 59.0, 327.6], ["M9", 59.0, 378.0],
  ["M9", 59.0, 428.4], ["M9", 59.0, 478.8], ["M9", 59.0, 529.2], ["M9", 59.0, 579.6],
  ["M9", 109.4, 25.2], ["M9", 109.4, 75.6], ["M9", 109.4, 126.0], ["M9", 109.4, 176.4],
  ["M9", 109.4, 226.8], ["M9", 109.4, 277.2], ["M9", 109.4, 327.6], ["M9", 109.4, 378.0],
  ["M9", 109.4, 428.4], ["M9", 109.4, 478.8], ["M9", 109.4, 529.2], ["M9", 109.4, 579.6],
  ["M9", 159.8, 25.2], ["M9", 159.8, 75.6], ["M9", 159.8, 126.0], ["M9", 159.8, 176.4],
  ["M9", 159.8, 226.8], ["M9", 159.8, 277.2], ["M9", 159.8, 327.6], ["M9", 159.8, 378.0],
  ["M9", 159.8, 428.4], ["M9", 159.8, 478.8], ["M9", 159.8, 529.2], ["M9", 159.8, 579.6],
  ["M9", 210.2, 25.2], ["M9", 210.2, 75.6], ["M9", 210.2, 126.0], ["M9", 210.2, 176.4],
  ["M9", 210.2, 226.8], ["M9", 210.2, 277.2], ["M9", 210.2, 327.6], ["M9", 210.2, 378.0],
  ["M9", 210.2, 428.4], ["M9", 210.2, 478.8], ["M9", 210.2, 529.2], ["M9", 210.2, 579.6],
  ["M9", 260.6, 25.2], ["M9", 260.6, 75.6], ["M9", 260.6, 126.0], ["M9", 260.6, 176.4],
  ["M9", 260.6, 226.8], ["M9", 260.6, 277.2], ["M9", 260.6, 327.6], ["M9", 260.6, 378.0],
  ["M9", 260.6, 428.4], ["M9", 260.6, 478.8], ["M9", 260.6, 529.2], ["M9", 260.6, 579.6],
  ["M9", 311.0, 25.2], ["M9", 311.0, 75.6], ["M9", 311.0, 126.0], ["M9", 311.0, 176.4],
  ["M9", 311.0, 226.8], ["M9", 311.0, 277.2], ["M9", 311.0, 327.6], ["M9", 311.0, 378.0],
  ["M9", 311.0, 428.4], ["M9", 311.0, 478.8], ["M9", 311.0, 529.2], ["M9", 311.0, 579.6],
  ["M9", 361.4, 25.2], ["M9", 361.4, 75.6], ["M9", 361.4, 126.0], ["M9", 361.4, 176.4],
  ["M9", 361.4, 226.8], ["M9", 361.4, 277.2], ["M9", 361.4, 327.6], ["M9", 361.4, 378.0],
  ["M9", 361.4, 428.4], ["M9", 361.4, 478.8], ["M9", 361.4, 529.2], ["M9", 361.4, 579.6],
]
sources.VSS = [
  ["M9", 6.0, 25.2], ["M9", 6.0, 75.6], ["M9", 6.0, 126.0], ["M9", 6.0, 176.4],
  ["M9", 6.0, 226.8], ["M9", 6.0, 277.2], ["M9", 6.0, 327.6], ["M9", 6.0, 378.0],
  ["M9", 6.0, 428.4], ["M9", 6.0, 478.8], ["M9", 6.0, 529.2], ["M9", 6.0, 579.6],
  ["M9", 56.4, 25.2], ["M9", 56.4, 75.6], ["M9", 56.4, 126.0], ["M9", 56.4, 176.4],
  ["M9", 56.4, 226.8], ["M9", 56.4, 277.2], ["M9", 56.4, 327.6], ["M9", 56.4, 378.0],
  ["M9", 56.4, 428.4], ["M9", 56.4, 478.8], ["M9", 56.4, 529.2], ["M9", 56.4, 579.6],
  ["M9", 106.8, 25.2], ["M9", 106.8, 75.6], ["M9", 106.8, 126.0], ["M9", 106.8, 176.4],
  ["M9", 106.8, 226.8], ["M9", 106.8, 277.2], ["M9", 106.8, 327.6], ["M9", 106.8, 378.0],
  ["M9", 106.8, 428.4], ["M9", 106.8, 478.8], ["M9", 106.8, 529.2], ["M9", 106.8, 579.6],
  ["M9", 157.2, 25.2], ["M9", 157.2, 75.6], ["M9", 157.2, 126.0], ["M9", 157.2, 176.4],
  ["M9", 157.2, 226.8], ["M9", 157.2, 277.2], ["M9", 157.2, 327.6], ["M9", 157.2, 378.0],
  ["M9", 157.2, 428.4], ["M9", 157.2, 478.8], ["M9", 157.2, 529.2], ["M9", 157.2, 579.6],
  ["M9", 207.6, 25.2], ["M9", 207.6, 75.6], ["M9", 207.6, 126.0], ["M9", 207.6, 176.4],
  ["M9", 207.6, 226.8], ["M9", 207.6, 277.2], ["M9", 207.6, 327.6], ["M9", 207.6, 378.0],
  ["M9", 207.6, 428.4], ["M9", 207.6, 478.8], ["M9", 207.6, 529.2], ["M9", 207.6, 579.6],
  ["M9", 258.0, 25.2], ["M9", 258.0, 75.6], ["M9", 258.0, 126.0], ["M9", 258.0, 176.4],
  ["M9", 258.0, 226.8], ["M9", 258.0, 277.2], ["M9", 258.0, 327.6], ["M9", 258.0, 378.0],
  ["M9", 258.0, 428.4], ["M9", 258.0, 478.8], ["M9", 258.0, 529.2], ["M9", 258.0, 579.6],
  ["M9", 308.4, 25.2], ["M9", 308.4, 75.6], ["M9", 308.4, 126.0], ["M9", 308.4, 176.4],
  ["M9", 308.4, 226.8], ["M9", 308.4, 277.2], ["M9", 308.4, 327.6], ["M9", 308.4, 378.0],
  ["M9", 308.4, 428.4], ["M9", 308.4, 478.8], ["M9", 308.4, 529.2], ["M9", 308.4, 579.6],
  ["M9", 358.8, 25.2], ["M9", 358.8, 75.6], ["M9", 358.8, 126.0], ["M9", 358.8, 176.4],
  ["M9", 358.8, 226.8], ["M9", 358.8, 277.2], ["M9", 358.8, 327.6], ["M9", 358.8, 378.0],
  ["M9", 358.8, 428.4], ["M9", 358.8, 478.8], ["M9", 358.8, 529.2], ["M9", 358.8, 579.6],
]
