# Rail slice: sign-off configuration

include = ["signoff/cre_slice.limits.toml", "signoff/cre_slice.coverage.toml"]
design = "designs/cre_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/cre_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_slice/shift.sdc"]

# Port budgets of the slice, derived from the top's in its SDC
[[timing.port]]
name = ["rx_*", "tx_*", "cd_out_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["cd_in_*", "rpt_*", "cfg_*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/cre_slice/results/asap7/cre_slice/base/1_2_yosys.v"
odb = "build/cre_slice/results/asap7/cre_slice/base/6_final.odb"
gds = "build/cre_slice/results/asap7/cre_slice/base/6_final.gds"

# Graded views of the long-life grade, written by make grade
[[corner]]
name = "SS"
lib = ["build/grade/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]

[[corner]]
name = "TT"
lib = ["build/grade/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]

[[corner]]
name = "FF"
lib = ["build/grade/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { SS = "build/grade/lib/fakeregfile_128x64_SS.lib", TT = "build/grade/lib/fakeregfile_128x64_TT.lib", FF = "build/grade/lib/fakeregfile_128x64_FF.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low"

# Reserved header bits, sent as 0
[[allow]]
what = "constant_output"
names = ["tx_header[41]", "tx_header[42]", "tx_header[43]", "tx_header[44]", "tx_header[45]", "tx_header[46]", "tx_header[47]", "tx_header[48]", "tx_header[49]", "tx_header[50]", "tx_header[51]", "tx_header[52]", "tx_header[53]", "tx_header[54]", "tx_header[55]"]
reason = "bits 55 to 41 of the chunk header are reserved and sent as 0 (Interface, chunk header)"
