include = "signoff/qfm.limits.toml"
design = "designs/qfm_final.json"
# over 80,000 cells and 16 macros once routed, so every tool gets four times its stock time-out
patience = 4

# the design's bench holds twelve runs already
[[extra_bench]]
top = "qfm_tb"
files = ["model/qfm_ref.sv", "tb/qfm_tb.sv"]
plusargs = [
  "+test=ctl_reset_traffic +seed=14",
  "+test=counter_clear_edges +seed=15",
  "+test=core_reset_edge +seed=16",
  "+test=ctl_reset_edge +seed=17",
  "+test=ctl_reset_response +seed=19",
]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[files]
synth = "build/final/results/asap7/qfm/final/1_2_yosys.v"
odb = "build/final/results/asap7/qfm/final/6_final.odb"
gds = "build/final/results/asap7/qfm/final/6_final.gds"

# the final drop is placed in the base revision's floorplan, so its pins and outline must not move
[frozen]
start = "build/base/results/asap7/qfm/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "both revisions share one outline and pin map, fixed at RTL freeze, so chip integration places either one in the same slot"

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

# Only these outputs and scan_out are tied off in the final drop's netlist. Tag C and the upper bit of the
# primitive index carry data with MERGE_WAYS = 3, so the base's entries for them are left out.
[[allow]]
what = "constant_output"
names = [
  "frag_data[57]", "frag_data[58]", "frag_data[59]", "frag_data[60]", "frag_data[61]", "frag_data[62]", "frag_data[63]", "frag_data[64]",
  "frag_data[65]", "frag_data[66]", "frag_data[67]", "frag_data[68]", "frag_data[69]", "frag_data[70]", "frag_data[71]", "frag_data[72]",
  "frag_data[73]", "frag_data[74]", "frag_data[75]", "frag_data[76]", "frag_data[77]", "frag_data[78]", "frag_data[79]", "frag_data[137]",
  "frag_data[138]", "frag_data[139]", "frag_data[140]", "frag_data[141]", "frag_data[142]", "frag_data[143]", "frag_data[144]", "frag_data[145]",
  "frag_data[146]", "frag_data[147]", "frag_data[148]", "frag_data[149]", "frag_data[150]", "frag_data[151]", "frag_data[152]", "frag_data[153]",
  "frag_data[154]", "frag_data[155]", "frag_data[156]", "frag_data[157]", "frag_data[158]", "frag_data[159]",
]
reason = "reserved bits of both fragment records, driven to zero (specification, fragment record)"

[[allow]]
what = "constant_output"
names = [
  "axi_bresp[0]", "axi_rresp[0]",
]
reason = "the slave answers OKAY or SLVERR only, whose low bits are 0"

[[allow]]
what = "unread_input"
names = [
  "rast0_quad[90]", "rast0_quad[91]", "rast0_quad[92]", "rast0_quad[93]", "rast0_quad[94]", "rast0_quad[95]", "rast0_quad[96]", "rast0_quad[97]",
  "rast0_quad[98]", "rast0_quad[99]", "rast0_quad[100]", "rast0_quad[101]", "rast0_quad[102]", "rast0_quad[103]", "rast0_quad[104]", "rast0_quad[105]",
  "rast0_quad[106]", "rast0_quad[107]", "rast0_quad[108]", "rast0_quad[109]", "rast0_quad[110]", "rast0_quad[111]", "rast0_quad[112]", "rast0_quad[113]",
  "rast0_quad[114]", "rast0_quad[115]", "rast0_quad[116]", "rast0_quad[117]", "rast0_quad[118]", "rast0_quad[119]", "rast0_quad[120]", "rast0_quad[121]",
  "rast0_quad[122]", "rast0_quad[123]", "rast0_quad[124]", "rast0_quad[125]", "rast0_quad[126]", "rast0_quad[127]", "rast1_quad[90]", "rast1_quad[91]",
  "rast1_quad[92]", "rast1_quad[93]", "rast1_quad[94]", "rast1_quad[95]", "rast1_quad[96]", "rast1_quad[97]", "rast1_quad[98]", "rast1_quad[99]",
  "rast1_quad[100]", "rast1_quad[101]", "rast1_quad[102]", "rast1_quad[103]", "rast1_quad[104]", "rast1_quad[105]", "rast1_quad[106]", "rast1_quad[107]",
  "rast1_quad[108]", "rast1_quad[109]", "rast1_quad[110]", "rast1_quad[111]", "rast1_quad[112]", "rast1_quad[113]", "rast1_quad[114]", "rast1_quad[115]",
  "rast1_quad[116]", "rast1_quad[117]", "rast1_quad[118]", "rast1_quad[119]", "rast1_quad[120]", "rast1_quad[121]", "rast1_quad[122]", "rast1_quad[123]",
  "rast1_quad[124]", "rast1_quad[125]", "rast1_quad[126]", "rast1_quad[127]",
]
reason = "reserved bits of the input quad, ignored on input"

[[allow]]
what = "unread_input"
names = [
  "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
  "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
]
reason = "every writable register field lies in bits 7:0"

[[allow]]
what = "unread_input"
names = [
  "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "only byte 0 holds writable fields, so only its strobe is read"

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
