include = "signoff/rxba.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Functional mode at the base revision's period
[[mode]]
name = "func"
sdc = ["constraints/rxba_func.sdc"]
vars = { CLK_PERIOD = "7.246" }

[[mode]]
name = "capture"
sdc = ["constraints/rxba_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxba_shift.sdc"]

# Scan data in functional mode, where the chains' ends are also functional outputs
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Test modes: 16 ns outside the block on every port, 40% of the 25 MHz test period
[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Port drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow threads scan_in through every flip-flop to scan_out after global placement; the RTL ties scan_out low"
