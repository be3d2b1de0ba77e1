# Engine top: sign-off configuration

include = ["signoff/cre_top.limits.toml", "signoff/cre_top.coverage.toml"]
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
modes = ["func"]
reason = "core reset port into u_core_reset_sync (core_clk) and u_core_apb_reset_sync (apb_clk)"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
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

# The scan chain's lockup latch ahead of the APB-domain segment
[[allow]]
what = "latch"
names = ["scan_lockup_3"]
reason = "lockup latch that carries scan data from the core_clk segment to the apb_clk segment of chain 3 on the right phase"
