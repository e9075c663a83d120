# Store collector top sign-off

include = "signoff/vsc_top.limits.toml"
design = "designs/vsc_top.json"

[files]
synth = "build/synth/vsc_top/synth.v"
def = "build/vsc_top/final.def"
gds = "build/vsc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[macro]]
name = "vsc_bank"
lef = "build/abstract/vsc_bank.lef"
gds = "build/vsc_bank/final.gds"
lib = { SS = "build/abstract/vsc_bank_SS.lib", TT = "build/abstract/vsc_bank_TT.lib", FF = "build/abstract/vsc_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "top-level scan flops are swapped in and stitched into chains 16 to 19 after the floorplan"
