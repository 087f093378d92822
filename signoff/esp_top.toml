include = "signoff/esp_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/esp_top/synth.v"
def = "build/esp_top/final.def"
gds = "build/esp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esp_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/esp_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/esp_top_bist.sdc"]

# Ports the specification gives no budget (TAP, scan, reset)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "esp_stage"
lef = "build/esp_stage/esp_stage_final.lef"
gds = "build/esp_stage/final.gds"
lib = { slow = "build/esp_stage/esp_stage_final_SS.lib", typical = "build/esp_stage/esp_stage_final_TT.lib", fast = "build/esp_stage/esp_stage_final_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one where a chain changes clock branch and one at each chain's end; they are transparent while the clock is low and hold the last flop's bit for the next branch"
