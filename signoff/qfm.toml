include = "signoff/qfm.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[files]
synth = "build/base/results/asap7/qfm/base/1_2_yosys.v"
odb = "build/base/results/asap7/qfm/base/6_final.odb"
gds = "build/base/results/asap7/qfm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/qfm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/qfm_shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["ctl_phase"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through a two-stage synchronizer in u_clock_gen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the synchronizers stay off the chains, so in shift mode the resets reach them as in func"

[routing]
top_supply_layer = "M8"
