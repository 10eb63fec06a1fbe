include = ["signoff/fd_slice.limits.toml", "signoff/fd_slice_bench.toml"]
design = "designs/fd_slice.json"

# the database that layout checks read: final, or an earlier stage while working
[vars]
stage = "final"
layout = "build/fd_slice"

[files]
synth = "build/fd_slice/synth.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fd_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fd_slice.sdc"]
vars = { MODE = "shift" }

# Capture: scan_mode high and shift off, with both domains on the test clock,
# for hold between the APB and core registers at the capture edge.
[[mode]]
name = "capture"
sdc = ["constraints/fd_slice.sdc"]
vars = { MODE = "capture" }

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# slice boundary: each side gets half the period, the engine ports leave the
# slice 833 ps less the 480 ps that the top and the engines take
[[timing.port]]
name = ["eng_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fd_sram_fault_pkg.sv", "macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# the top's split queue, for the bench that tests the slice in place
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

# unused port bits
[[allow]]
what = "unread_input"
names = ["xbar_data[18]", "xbar_data[19]", "xbar_data[20]", "xbar_data[21]", "xbar_data[22]", "xbar_data[23]", "xbar_data[24]", "xbar_data[25]", "xbar_data[26]", "xbar_data[27]", "xbar_data[28]", "xbar_data[29]", "xbar_data[30]", "xbar_data[31]", "xbar_data[82]", "xbar_data[83]", "xbar_data[84]", "xbar_data[85]", "xbar_data[86]", "xbar_data[87]", "xbar_data[88]", "xbar_data[89]", "xbar_data[90]", "xbar_data[91]", "xbar_data[92]", "xbar_data[93]", "xbar_data[94]", "xbar_data[95]"]
reason = "vertex bits 31:18 are zero in every activation that ingress passes to a slice, so the slice does not store them"

[[allow]]
what = "constant_output"
names = ["split_data[18]", "split_data[19]", "split_data[20]", "split_data[21]", "split_data[22]", "split_data[23]", "split_data[24]", "split_data[25]", "split_data[26]", "split_data[27]", "split_data[28]", "split_data[29]", "split_data[30]", "split_data[31]"]
reason = "vertex bits 31:18 of a returned survivor are zero, since ingress drops activations with any of them set"

# the workload run's measured window, as the bench's FIGURE window_start_ns
# and window_end_ns read in the recorded sign-off run (test=workload,seed=1)
[power]
from_ns = 662.2
to_ns = 3161.2
# no macro_mw: sign-off adds it to Liberty's SRAM power, which is above the specification's here
