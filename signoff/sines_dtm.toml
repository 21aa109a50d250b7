include = "signoff/sines_dtm.limits.toml"
design = "design.json"
# The SS timing audit of the routed layout runs on one core a mode and needs far longer than the default
# time-out. On R6 it ended in about two hours a mode. On R7, in a whole run, the shift audit ended 2 minutes
# inside three hours and the func audit was stopped at three hours with 1,864 of the 2,561 ports of its second
# pass done, so at its mean pace it needs about 3 hours 28 minutes (run record "Hold buffers and
# routability: R7"). Five times the default gives the audit five hours, about 40% over that pace.
patience = 5

[files]
synth = "build/synth/sines_dtm.v"
def = "build/flow/final/sines_dtm.def"
gds = "build/flow/final/sines_dtm.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched after placement"

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_awlock", "axi_arlock", "axi_awcache", "axi_arcache", "axi_awprot", "axi_arprot"]
reason = "the download buffer and the status registers have no exclusive access, cache or protection behaviour, so these AXI attributes are accepted and not used"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "awlen sets the number of beats of a write burst, so the last beat is known without wlast"

[[allow]]
what = "unread_input"
names = ["axi_arsize", "axi_arburst"]
reason = "a read returns one 64-bit status word for each of its arlen + 1 beats, whatever its size and burst type"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the register port has a writable bit above bit 15"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_slave.u_crossing.core_ack", "u_axi_slave.u_crossing.core_reset_req", "u_axi_slave.u_crossing.done_gray", "u_axi_slave.u_crossing.fab_ack", "u_axi_slave.u_crossing.fab_reset_req", "u_axi_slave.u_crossing.read_gray", "u_axi_slave.u_crossing.status_ack", "u_axi_slave.u_crossing.status_req", "u_axi_slave.u_crossing.write_gray", "u_cfg_regs.acknowledge", "u_cfg_regs.core_notice", "u_cfg_regs.notice_ack", "u_cfg_regs.request", "u_probe_sync.acknowledge", "u_probe_sync.core_notice", "u_probe_sync.notice_ack", "u_probe_sync.request"]
reason = "four-phase request, acknowledge and reset-notice handshakes, and the Gray-coded FIFO pointers and burst-done count, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_probe_reset_sync.released"]
reason = "the probe domain's synchronized reset reaches the core side only through the two-stage synchronizers of the probe crossing's reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_probe_sync.hold_write", "u_probe_sync.hold_wdata", "u_probe_sync.hold_ap", "u_probe_sync.hold_addr", "u_cfg_regs.hold_write", "u_cfg_regs.hold_wdata", "u_cfg_regs.hold_addr"]
reason = "request fields held stable from before the request rises until the acknowledge falls, and taken by the core side only after its synchronized request has been high for three cycles"

[[crossing]]
scheme = "qualified"
from = ["u_probe_sync.result_rdata", "u_probe_sync.result_err", "u_cfg_regs.result_rdata", "u_cfg_regs.result_err", "u_axi_slave.u_crossing.status_hold"]
reason = "result and status words held stable while the acknowledge is high, and taken only under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_axi_slave.u_crossing.storage"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer shows as written"
