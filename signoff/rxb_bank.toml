include = "signoff/rxb_bank.limits.toml"
design = "designs/rxb_bank.json"

[files]
synth = "build/rxb_bank/synth.v"
def = "build/rxb_bank/6_final.def"
gds = "build/rxb_bank/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rxb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_bank.sdc"]

# spine inputs 40% of the period, read-bus inputs 30%; outputs 40% to the spine, 65% up the read bus
[[timing.port]]
name = "*"
input_ns = [-0.030, 0.282]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0
against = "mean"
modes = ["func"]

# the same shares of the 10 ns shift period
[[timing.port]]
name = "*"
input_ns = [-0.030, 3.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0
against = "mean"
modes = ["shift"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into four chains after global placement"
