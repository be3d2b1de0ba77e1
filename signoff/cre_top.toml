# Engine top: sign-off configuration

include = ["signoff/cre_top.limits.toml", "signoff/cre_top.coverage.toml", "signoff/cre_top.bumps.toml"]
design = "designs/cre_top.json"

# The top holds eight hardened slices and about 80,000 cells of its own
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/cre_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_top/shift.sdc"]

# Scan ports in the functional mode sit with the host ports, mid-south
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[files]
synth = "build/cre_top/results/asap7/cre_top/base/1_2_yosys.v"
odb = "build/cre_top/results/asap7/cre_top/base/6_final.odb"
gds = "build/cre_top/results/asap7/cre_top/base/6_final.gds"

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

# The hardened slice, from its own build
[[macro]]
name = "cre_slice"
lef = "build/cre_slice/views/cre_slice.lef"
gds = "build/cre_slice/results/asap7/cre_slice/base/6_final.gds"
lib = { SS = "build/cre_slice/views/cre_slice_SS.lib", TT = "build/cre_slice/views/cre_slice_TT.lib", FF = "build/cre_slice/views/cre_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low"

# Resets, asserted at once and released through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "shift"]
reason = "core reset port into u_core_reset_sync (core_clk) and u_core_apb_reset_sync (apb_clk)"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func", "shift"]
reason = "APB reset port into u_apb_reset_sync"

# APB access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port*req"]
to = ["u_reg_bank*u_req_sync*"]
reason = "APB request level into the core through u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank*ack"]
to = ["u_apb_port*u_ack_sync*"]
reason = "core acknowledge level into the APB domain through u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_port*req_addr", "u_apb_port*req_wdata", "u_apb_port*req_write"]
reason = "request words held from the request's rise until its acknowledge, taken on the synchronized request's edge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank*ack_rdata", "u_reg_bank*ack_error"]
reason = "read data and status held while the acknowledge is up, taken after the synchronized acknowledge"

# The scan chain's lockup latches around the APB-domain segment
[[allow]]
what = "latch"
names = ["scan_lockup_3", "scan_lockup_3_core"]
reason = "lockup latches of chain 3: scan_lockup_3 carries scan data from the core_clk segment to the apb_clk segment, scan_lockup_3_core from the apb_clk segment to the core_clk flops that end the chain, each on the right phase"

# Reserved bits sent as 0
[[allow]]
what = "constant_output"
names = ["rail*_tx_header[41]", "rail*_tx_header[42]", "rail*_tx_header[43]", "rail*_tx_header[44]", "rail*_tx_header[45]", "rail*_tx_header[46]", "rail*_tx_header[47]", "rail*_tx_header[48]", "rail*_tx_header[49]", "rail*_tx_header[50]", "rail*_tx_header[51]", "rail*_tx_header[52]", "rail*_tx_header[53]", "rail*_tx_header[54]", "rail*_tx_header[55]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "bits 55 to 41 of each rail's chunk header and bits 23 to 20 and 63 to 56 of the completion record are reserved and sent as 0 (Interface, chunk header and completion record)"

# Reserved and ignored input bits
[[allow]]
what = "unread_input"
names = ["desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "the reduce descriptor's bits 63 to 41 and 127 to 97 are reserved and ignored, and address bits 73 to 64 are ignored, so the buffer is 1 KB aligned (Interface, reduce descriptor)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds more than 24 bits (RAIL_TIMEOUT, bits 23 to 0), and writes to reserved bits are ignored (Interface, registers)"
