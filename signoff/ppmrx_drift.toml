include = "signoff/ppmrx.limits.toml"
name = "ppmrx_drift"
design = "eco/drift.json"

[files]
synth = "build/drift_revision/synth/ppmrx.v"
def = "build/drift_revision/flow/final.def"
gds = "build/drift_revision/flow/final.gds"

# The drift revision keeps the base's outline, pins and power grid. TopMetal1 and TopMetal2 and the
# vias to them carry only the grid, which is drawn once in the base.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the drift revision is an ECO of the base: its standard cells are placed and routed again in the base's floorplan"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis and stitched after global placement"

# scan pins carry no function in func mode, but each keeps a bounded delay
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.3, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_2"
load_ff = 30

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes a transfer when apb_psel rises and answers with apb_pready only in the access phase, which a bench assertion holds, so apb_penable carries nothing it needs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core_clk and apb_clk trees"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register is 16 bits wide or less"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request", "u_registers.acknowledge"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "the core reset pin is asserted asynchronously and released through the core reset synchronizer; it also clears the core-in-reset flag, which an apb_clk synchronizer follows"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
reason = "the APB reset pin is asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.hold_word", "u_registers.hold_write", "u_registers.hold_data"]
reason = "holding registers, still from before the request rises until the acknowledge returns; the core loads from them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_read_data"]
reason = "read data loaded before the acknowledge rises and held until the next request; the APB side samples it only on the synchronized acknowledge"

# The base runs left out of the main list above run on the drift revision with DRIFT clear, where it
# is cycle-identical to the base.
[[extra_bench]]
top = "ppmrx_tb"
files = ["build/drift_revision/src/tb/ppmrx_protocol.sv", "build/drift_revision/src/tb/ppmrx_tb.sv"]
plusargs = ["+test=rate", "+test=first_frame", "+test=buffers_full", "+test=dark", "+test=short", "+test=threshold", "+test=stalls", "+test=registers", "+test=wrap"]

# The main list holds twelve runs, so the base runs with DRIFT clear that the drift runs cover most
# nearly, the register run of HOLD_CORRECTION, and drift_uneven, whose frames and checks drift_bound
# repeats before its hold bound checks, run here.
[[extra_bench]]
top = "ppmrx_tb"
files = ["build/drift_revision/src/tb/ppmrx_protocol.sv", "build/drift_revision/src/tb/ppmrx_tb.sv"]
plusargs = ["+test=workload", "+test=core_reset", "+test=apb_reset", "+test=hold_registers", "+test=drift_uneven"]

# activity and the frame figure from the workload with drift estimation on
[power]
workload = "test=drift_workload"
