include = "signoff/ppmrx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ppmrx.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
