include = "signoff/rxb_bank.limits.toml"
design = "designs/rxb_bank.json"
# the timing audit of the partition ran past its 60 minutes beside other runs on a 15-core machine
patience = 2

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

# Port budgets by group, as constraints/rxb_bank.sdc sets them, against the mean clock arrival

# func mode, period 0.941 ns
# spine inputs, 40% of the period
[[timing.port]]
name = "rst_n"
input_ns = [-0.030, 0.376]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

[[timing.port]]
name = "bank_row*"
input_ns = [-0.030, 0.376]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

[[timing.port]]
name = "wr_*"
input_ns = [-0.030, 0.376]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

[[timing.port]]
name = "rd_*"
input_ns = [-0.030, 0.376]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

[[timing.port]]
name = "pr_*"
input_ns = [-0.030, 0.376]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

[[timing.port]]
name = "fs_take"
input_ns = [-0.030, 0.376]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

[[timing.port]]
name = "fs_free_*"
input_ns = [-0.030, 0.376]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

# spine outputs, 40%
[[timing.port]]
name = "ptr_*"
output_ns = [0.0, 0.376]
load_ff = 2.0
against = "mean"
modes = ["func"]

[[timing.port]]
name = "fs_offer_*"
output_ns = [0.0, 0.376]
load_ff = 2.0
against = "mean"
modes = ["func"]

[[timing.port]]
name = "fs_freed*"
output_ns = [0.0, 0.376]
load_ff = 2.0
against = "mean"
modes = ["func"]

[[timing.port]]
name = "err_*"
output_ns = [0.0, 0.376]
load_ff = 2.0
against = "mean"
modes = ["func"]

# read-bus inputs from the partition below, 30%
[[timing.port]]
name = "rbs_*"
input_ns = [-0.030, 0.282]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

# read-bus outputs up the column, 65%
[[timing.port]]
name = "rbn_*"
output_ns = [0.0, 0.611]
load_ff = 2.0
against = "mean"
modes = ["func"]

# scan inputs, 40%
[[timing.port]]
name = "scan_en"
input_ns = [-0.030, 0.376]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.030, 0.376]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["func"]

# scan outputs, 40%
[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.376]
load_ff = 2.0
against = "mean"
modes = ["func"]

# clock and any other port
[[timing.port]]
name = "*"
input_ns = [-0.030, 0.282]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0
against = "mean"
modes = ["func"]


# shift mode, period 10.0 ns
# spine inputs, 40% of the period
[[timing.port]]
name = "rst_n"
input_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "bank_row*"
input_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "wr_*"
input_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "rd_*"
input_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "pr_*"
input_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "fs_take"
input_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "fs_free_*"
input_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

# spine outputs, 40%
[[timing.port]]
name = "ptr_*"
output_ns = [0.0, 4.0]
load_ff = 2.0
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "fs_offer_*"
output_ns = [0.0, 4.0]
load_ff = 2.0
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "fs_freed*"
output_ns = [0.0, 4.0]
load_ff = 2.0
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "err_*"
output_ns = [0.0, 4.0]
load_ff = 2.0
against = "mean"
modes = ["shift"]

# read-bus inputs from the partition below, 30%
[[timing.port]]
name = "rbs_*"
input_ns = [-0.030, 3.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

# read-bus outputs up the column, 65%
[[timing.port]]
name = "rbn_*"
output_ns = [0.0, 6.5]
load_ff = 2.0
against = "mean"
modes = ["shift"]

# scan inputs, 40%
[[timing.port]]
name = "scan_en"
input_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"
modes = ["shift"]

# scan outputs, 40%
[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
load_ff = 2.0
against = "mean"
modes = ["shift"]

# clock and any other port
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
