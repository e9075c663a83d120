# Line-buffer bank sign-off

include = "signoff/vsc_bank.limits.toml"
design = "designs/vsc_bank.json"

[files]
synth = "build/synth/vsc_bank/synth.v"
def = "build/vsc_bank/final.def"
gds = "build/vsc_bank/final.gds"

# long-life grade: graded slow views, early derate compensated in the SDC
[[corner]]
name = "SS"
lib = ["build/grade/asap7sc7p5t_*_RVT_SS_nldm_*.lib*", "build/grade/asap7sc7p5t_*_LVT_SS_nldm_*.lib*"]

[[mode]]
name = "func"
sdc = ["constraints/vsc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_bank.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/grade/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after the floorplan, and the test enables of the inferred clock gates are tied to test_mode then"

# ports split each spine-to-bank cycle evenly with the top
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
