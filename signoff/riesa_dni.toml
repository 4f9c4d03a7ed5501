include = ["signoff/riesa_dni.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/riesa_dni.v"
def = "build/final/riesa_dni.def"
gds = "build/final/riesa_dni.gds"

# long-life grade views, written by the set-up script
[[corner]]
name = "SS"
lib = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib.gz"]
[[corner]]
name = "TT"
lib = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib.gz"]
[[corner]]
name = "FF"
lib = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib.gz"]

[[mode]]
name = "func"
sdc = ["constraints/riesa_dni_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riesa_dni_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rp_req"]
reason = "register port request, brought into clk by a two-stage synchronizer"
