# Store collector top sign-off

include = "signoff/vsc_top.limits.toml"
design = "designs/vsc_top.json"

[files]
synth = "build/synth/vsc_top/synth.v"
def = "build/vsc_top/final.def"
gds = "build/vsc_top/final.gds"

# long-life grade: graded slow views, early derate compensated in the SDC
[[corner]]
name = "SS"
lib = ["build/grade/asap7sc7p5t_*_RVT_SS_nldm_*.lib*", "build/grade/asap7sc7p5t_*_LVT_SS_nldm_*.lib*"]

[[mode]]
name = "func"
sdc = ["constraints/vsc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/grade/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/fakeregfile_64x64.sv"]

[[macro]]
name = "vsc_bank"
lef = "build/abstract/vsc_bank.lef"
gds = "build/vsc_bank/final.gds"
lib = { SS = "build/abstract/vsc_bank_SS.lib", TT = "build/abstract/vsc_bank_TT.lib", FF = "build/abstract/vsc_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "top-level scan flops are swapped in and stitched into chains 16 to 19 after the floorplan"

# ports the locked limits leave open
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
