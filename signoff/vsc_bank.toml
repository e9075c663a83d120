# Line-buffer bank sign-off

include = "signoff/vsc_bank.limits.toml"
design = "designs/vsc_bank.json"

[files]
synth = "build/synth/vsc_bank/synth.v"
def = "build/vsc_bank/final.def"
gds = "build/vsc_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_bank.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after the floorplan"
