# Balonne-LLR sign-off configuration: the flat block level.
include = "signoff/balonne_llr.limits.toml"
design = "design.json"
patience = 3

# The flow's build folder; make signoff passes its own.
[vars]
build = "build"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hsize"]
reason = "every register is a word register, so the access size is ignored (the interface, section AHB-Lite)"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the scan inputs are read only once the chains are stitched, which synthesis has not done yet"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block has zero wait states and never answers with an error, so HREADYOUT is always 1 and HRESP always OKAY"
