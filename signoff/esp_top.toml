include = ["signoff/esp_top.limits.toml", "signoff/esp_top.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/esp_top/synth.v"
def = "build/esp_top/final.def"
gds = "build/esp_top/final.gds"

# The kept-rows run of the top's own bench. The bench may hold twelve runs, and the top's twelve are
# taken, so this one stands here; the partition holds it among its own runs.
[[extra_bench]]
top = "esp_tb"
files = ["model/esp_ref_pkg.sv", "tb/esp_log.sv", "tb/esp_stream_source.sv", "tb/esp_fabric.sv", "tb/esp_lane.sv", "tb/esp_scoreboard.sv", "tb/esp_tb.sv"]
plusargs = ["+test=kept_rows"]
timescale = "1ns/1ps"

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
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and after the first global placement the top's own chain segments are stitched in between the first partition's scan_ret_out and scan_out, which is the only port that stitching rewires"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one where a chain changes clock branch and one at each chain's end; they are transparent while the clock is low and hold the last flop's bit for the next branch"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read fetches one 128-byte row at table base + index x 128, so the low seven address bits are 0, and as one INCR burst of two 64-byte beats, so ARLEN = 1, ARSIZE = 6 and ARBURST = 1 (Chasmophyte-ESP interface, memory fabric port)"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]", "s_axis_tkeep[9]", "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[13]", "s_axis_tkeep[14]", "s_axis_tkeep[15]", "s_axis_tkeep[17]", "s_axis_tkeep[18]", "s_axis_tkeep[19]", "s_axis_tkeep[21]", "s_axis_tkeep[22]", "s_axis_tkeep[23]", "s_axis_tkeep[25]", "s_axis_tkeep[26]", "s_axis_tkeep[27]", "s_axis_tkeep[29]", "s_axis_tkeep[30]", "s_axis_tkeep[31]", "s_axis_tlast"]
reason = "the stream carries whole 32-bit words, so only the first byte enable of each word is read and the other three must equal it; TLAST marks the end of a batch and has no effect on the block (Chasmophyte-ESP interface, index stream)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.reset_stage1_q", "u_reset_sync.reset_stage2_q"]
reason = "two-stage reset synchroniser, cleared at once when rst_n falls and released on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the fall of rst_n reaches the core's registers only through the synchroniser's clear, which forces them into reset at once; its rise reaches them two clk edges later from reset_stage2_q; in the test modes test_mode takes rst_n past the synchroniser, and it is held at 1 there (integration notes, scan)"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.aborted_q", "u_bist_ctrl.done_flag_q", "u_bist_ctrl.refused_q", "u_bist_ctrl.run_q", "u_tap.start_q"]
reason = "the BIST status flags reach tck through the TAP's two-stage status synchroniser, and the start bit reaches clk through the BIST controller's own"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.result_q"]
to = ["u_tap.dr_q"]
reason = "the per-macro pass bits are held once BIST is done and enter BIST_STATUS only gated by the synchronised done flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_counter_snapshot.ack_q"]
to = ["u_tap.u_acknowledge_sync.sync_stage1_q"]
reason = "the snapshot's acknowledge reaches tck through the TAP's two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_counter_snapshot.snapshot_q"]
to = ["u_tap.dr_q"]
reason = "the snapshot changes only at a load, which the acknowledge announces a cycle later, and Capture-DR takes it only when the synchronised acknowledge equals the request (Chasmophyte-ESP interface, COUNTERS)"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request_q"]
to = ["u_counter_snapshot.u_request_sync.sync_stage1_q"]
reason = "the TAP's snapshot request reaches clk through the snapshot unit's two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.ir_q", "u_tap.request_q", "u_tap.start_q", "u_tap.state_q", "u_tap.tdo_q"]
reason = "trst_n is the TAP's asynchronous reset (IEEE 1149.1); it is released with TMS at 1, so the TAP stays in Test-Logic-Reset at the first tck edge after it and no register changes then"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_counter_snapshot.ack_q"]
reason = "trst_n clears the snapshot's acknowledge together with the TAP's request, so that a reset of the core alone leaves the handshake as it stands; at its release the request and the acknowledge are both 0 and the acknowledge toggles only after a load, which needs a request of 1 that the TAP makes many tck periods later (Chasmophyte-ESP interface, COUNTERS)"

