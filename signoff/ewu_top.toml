# Lachute-EWU top sign-off
include = ["signoff/ewu_top.limits.toml", "signoff/ewu_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/ewu_top/synth.v"
odb = "build/ewu_top/eco.odb"
gds = "build/ewu_top/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/ewu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ewu_top.shift.sdc"]

# the hardened tile, sixteen times
[[macro]]
name = "ewu_tile"
lef = "build/ewu_tile/ewu_tile.lef"
gds = "build/ewu_tile/eco.gds"
lib = { slow = "build/ewu_tile/ewu_tile_ss.lib", typical = "build/ewu_tile/ewu_tile_tt.lib", fast = "build/ewu_tile/ewu_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

# scan ports carry nothing while scan_en is held low
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "with scan_en low no flop takes its scan input"

# START request and DONE acknowledge to the core, and the fabric's in-reset state
[[crossing]]
scheme = "synchroniser"
from = ["start_req", "done_ack", "u_fabric_reset.sync_q*"]
reason = "four-phase handshake signals and the synchronized fabric reset, each from a register"

# START acknowledge and DONE request to the fabric, and the core's in-reset state
[[crossing]]
scheme = "synchroniser"
from = ["start_ack", "done_req", "u_core_reset.sync_q*"]
reason = "four-phase handshake signals and the synchronized core reset, each from a register"

[[crossing]]
scheme = "qualified"
from = ["snap_*"]
reason = "the job settings are held still while the START request is high, and the core takes them only after its synchronized request"

# register bank
[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "the register bank answers every access with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is not decoded"

# lockup latches at the end of the top's own chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at each chain's end holds the last bit through the high phase of the clock"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops, the top's chains and their lockup latches are added in the layout"
