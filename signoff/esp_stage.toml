include = "signoff/esp_stage.limits.toml"
design = "designs/esp_stage.json"

[files]
synth = "build/esp_stage/synth.v"
def = "build/esp_stage/final.def"
gds = "build/esp_stage/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esp_stage_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esp_stage_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/esp_stage_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/esp_stage_bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
