include = ["signoff/fd_top.limits.toml", "signoff/fd_top_bench.toml", "signoff/fd_top_power.toml"]
design = "designs/fd_top.json"

# the database that layout checks read: final, or an earlier stage while working
[vars]
stage = "final"
layout = "build/fd_top"
slice_views = "build/fd_slice"
slice_early_views = "build/fd_slice/early"

[files]
synth = "build/fd_top/synth.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fd_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fd_top.sdc"]
vars = { MODE = "shift" }

# Capture: scan_mode high and shift off, with both domains on the test clock,
# for hold between the APB and core registers at the capture edge.
[[mode]]
name = "capture"
sdc = ["constraints/fd_top.sdc"]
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

# the APB port's own clock; apb_clk is generated from it on the test clock
# mux output (see the top's SDC)
[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fd_sram_fault_pkg.sv", "macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The slice's timing views, one a corner (flow/views.tcl). At the fast
# corner, where hold binds, the early view: its clock-to-output tables give
# each output's earliest arrival, where the other view takes the latest path
# (10.2 to 14.7 ps later at FF), which read the top's hold on the slices'
# outputs high (+8.0 ps in the top's own timing against -1.5 ps in flat
# timing of both levels, at the split unit's arrival registers). Setup at FF
# has over 170 ps to spare. At SS and TT the slices' outputs are read by
# their latest path, and their hold there is judged by flat timing of both
# levels (make signoff).
[[macro]]
name = "fd_slice"
lef = "$slice_views/fd_slice.lef"
gds = "build/fd_slice/final.gds"
lib = { slow = "$slice_views/fd_slice_slow.lib", typical = "$slice_views/fd_slice_typical.lib", fast = "$slice_early_views/fd_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

# clock-domain crossings between apb_pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_command_source.req_reg", "u_apb.u_config_source.req_reg", "u_apb.u_snapshot_source.req_reg", "u_control.u_command_sink.ack_reg", "u_control.u_config_sink.ack_reg", "u_control.u_snapshot_sink.ack_reg"]
reason = "request and acknowledge of the four-phase handshakes for configuration, commands and counter snapshots"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.bist_busy_reg", "u_control.bist_failed_reg", "u_control.bist_passed_reg", "u_control.clear_busy_reg", "u_control.config_loaded_reg", "u_control.core_up_reg"]
reason = "core status levels, read by the APB side as STATUS bits; each changes at most once per command"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_data[*]_reg"]
to = ["u_control.cfg_credit_init[*]_reg", "u_control.cfg_threshold[*]_reg", "u_control.chunk_length[*]_reg", "u_control.clock_on_reg", "u_control.root_gate_enable_reg"]
reason = "configuration word held stable by the APB side from request to acknowledge, taken when the core sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_bist_reg"]
reason = "command kind held stable from request to acknowledge, taken when the core sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_select[*]_reg"]
to = ["u_control.snapshot_data[*]_reg"]
reason = "counter select held stable from request to acknowledge, taken when the core sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot_data[*]_reg"]
to = ["u_apb.prdata[*]_reg"]
reason = "snapshot word held by the core until the APB side has seen the acknowledge and read it"

# unused port bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 23, and writes to other bits are ignored"

# the workload run's measured window, as the bench's FIGURE window_start_ns
# and window_end_ns read in the recorded sign-off run (test=workload,seed=1)
[power]
from_ns = 662.2
to_ns = 3161.2
# no macro_mw: sign-off adds it to Liberty's SRAM power, which is above the specification's here
