include = ["signoff/dpm_scorer.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/dpm_scorer.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# drivers and loads of the interface specification
[[timing.port]]
name = "part_tready"
load_ff = 4

[[timing.port]]
name = "root_tready"
load_ff = 4

[[timing.port]]
name = "detect_t*"
load_ff = 10

[[timing.port]]
name = "ahb_h*"
load_ff = 6

[[timing.port]]
name = "scan_out*"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

# scan shift at 100 MHz: the scan ports take a quarter of the period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[fault]]
patch = "tests/faults/keep_withdrawn_macro.patch"
command = "make check-platform"
says = "synthesis accepted fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains, and functional mode holds scan_en and test_mode low"
