include = "signoff/ppmrx_fast.limits.toml"
name = "ppmrx_fast"
design = "eco/fast.json"

[files]
synth = "build/fast_grade/synth/ppmrx.v"
def = "build/fast_grade/flow/final.def"
gds = "build/fast_grade/flow/final.gds"

# The grade keeps the base's outline, pins and power grid. TopMetal1 and TopMetal2 and the vias to
# them carry only the grid, which is drawn once in the base.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the speed grade drops into the base's outline: its standard cells are synthesized, placed and routed again in the base's floorplan"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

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
input_ns = [0.3, 3.70]
output_ns = [0.0, 3.70]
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
what = "constant_output"
names = ["apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]", "tt_correction[10]", "tt_correction[11]", "tt_correction[12]", "tt_correction[13]", "tt_correction[14]", "tt_correction[15]"]
reason = "the ID register's zero bits above bit 25, which no other register uses, and the correction's rate field, tied to zero in the base revision"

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
from = ["u_registers.core_read_data", "u_registers.core_read_identifier"]
reason = "read data loaded before the acknowledge rises and held until the next request; the APB side samples it only on the synchronized acknowledge"

# base runs outside the main list, all with HOLD_CORRECTION clear
[[extra_bench]]
top = "ppmrx_tb"
files = ["build/fast_grade/src/tb/ppmrx_protocol.sv", "build/fast_grade/src/tb/ppmrx_tb.sv"]
plusargs = ["+test=rate", "+test=stalls", "+test=dark"]
