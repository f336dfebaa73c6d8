# Giau-PACD two-survivor derivative giau_pacd_s2 (SURV = 2, 32 paths): sign-off configuration
#
# The derivative has the ports, instance names, constraints and core_clk period of giau_pacd's 1g10
# grade, so its entries below are giau_pacd's. Its bumps follow the same plan on its own outline and
# are generated from its floorplan DEF by scripts/write_bumps.py.
# signoff run signoff/giau_pacd_s2.toml -D layout=build/giau_pacd_s2
include = ["signoff/giau_pacd_s2.limits.toml", "signoff/giau_pacd_s2.bumps.toml"]
design = "design_s2.json"
name = "giau_pacd_s2"
patience = 2

# The build folder; a run on a saved copy of a layout passes -D layout=FOLDER
[vars]
layout = "build/giau_pacd_s2"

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
