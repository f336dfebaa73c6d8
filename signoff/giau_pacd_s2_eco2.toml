# Giau-PACD two-survivor derivative giau_pacd_s2: sign-off configuration of revision 2,
# the ECO on revision 1's layout that answers AHB transfers in a reset with ERROR and keeps every
# acknowledge over a core reset
#
# The derivative's limits and bumps, with its release configuration's entries below, then the ECO's
# own: the crossings of revision 1, the frozen table against revision 1's final DEF and the ECO's targets.
# signoff run signoff/giau_pacd_s2_eco2.toml -D layout=build/giau_pacd_s2-eco2 -D base=build/giau_pacd_s2-eco
include = ["signoff/giau_pacd_s2.limits.toml", "signoff/giau_pacd_s2.bumps.toml"]
design = "$layout/design.json"
name = "giau_pacd_s2-eco2"
patience = 2

# The ECO's build folder, which holds the patched sources too, and revision 1's layout
[vars]
layout = "build/giau_pacd_s2-eco2"
base = "build/giau_pacd_s2-eco"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/giau_pacd_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/giau_pacd_shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[24]", "s_axis_tdata[25]", "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "bits 31 to 24 of an ingress beat carry no LLR and are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word addressed, and a transfer is told from idle by htrans bit 1 alone (NONSEQ and SEQ act alike)"

# Reset pins, each into its own domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core_rst_n is asynchronous and enters core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.stage1"]
modes = ["func"]
reason = "fab_rst_n is asynchronous and enters fab_clk through a two-flop synchronizer"

# Control levels and handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_enable", "u_cdc.request", "u_cdc.acknowledge", "core_rst"]
reason = "ENABLE, the three handshake requests and acknowledges, and the core reset seen in fab_clk pass two-flop synchronizers"

# Handshake payloads, held while their request is seen
[[crossing]]
scheme = "qualified"
from = ["u_cdc.commit_payload"]
to = ["u_cdc.staged_mask"]
reason = "the commit payload is loaded only while request and acknowledge are low and is held until the core has taken it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snap_counters"]
to = ["u_ahb.counter", "u_ahb.ahb_hrdata"]
reason = "the snapshot payload is held from the core's acknowledge until the request falls, and fab_clk takes it on the synchronized acknowledge"

# Crossings of revision 1: the core's request for its held mask and the fab domain's note that
# it holds one, each a control level through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.reload_wait", "u_cdc.mask_held"]
reason = "the core asks for its held mask after a reset, and learns that one is held, through two-flop synchronizers; a core reset can be shorter than a fab_clk period, so the fab domain cannot see it alone"

# Revision 1's layout stays as it was but for the new cells and the wires that they need
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["_123682_", "_123792_", "_123855_", "_124343_", "_152011_", "_152661_", "_170997_",
    "_187704_", "eco31554"]
reason = "revision 2 adds no flop and changes no clock tree; the netlist update removed the 9 gates whose function the new gates take over, and no other cell of revision 1 is removed"

# The ECO's size: the patch changes the function of twelve inputs of revision 1's registers (the
# three data-phase state bits, ahb_hreadyout, ahb_hresp, the three acknowledges, CONFIG bits 17 and 16,
# reload_wait and the enable of the staged mask).
# The layout may bring up to three gates and remove one for each changed input, and each new cell
# reroutes about four nets. No cell of revision 1 moves or changes size.
[[goal]]
figure = "cells_added"
max = 36

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 144
