include = ["signoff/riesa_dni.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/riesa_dni.v"
def = "build/final/riesa_dni.def"
gds = "build/final/riesa_dni.gds"

# long-life grade views, written by the set-up script
# the long-life technology LEF carries the clock routing rule
[platform]
lef = ["build/kit/lef/asap7_tech_longlife.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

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
from = ["u_register_port.req_q", "u_register_bridge.done"]
reason = "the register port's request into clk and the core's done back into rp_clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.we_q", "u_register_port.addr_q", "u_register_port.wdata_q"]
to = ["u_register_bridge.cmd_we", "u_register_bridge.cmd_addr", "u_register_bridge.cmd_wdata"]
reason = "command fields held by the four-phase handshake, captured in clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.result"]
to = ["u_register_port.rp_rdata"]
reason = "read data held while done is high, captured in rp_clk when the synchronized done rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "core reset, asserted asynchronously and released through reset_sync in clk, and through a second reset_sync in rp_clk that clears rp_ack asynchronously so that no acknowledge rises while the core is in reset; the same in mode shift, since the synchronizers stay out of the scan chains"

[[crossing]]
scheme = "reset"
from = ["rp_rst_n"]
modes = ["func", "shift"]
reason = "register port reset, released through reset_sync in rp_clk, and seen by the core through its own reset_sync in clk; the same in mode shift, since the synchronizers stay out of the scan chains"

[[allow]]
what = "unread_input"
names = ["rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "no register is wider than 21 bits, so write data bits 31 to 21 are ignored, as the interface states"
