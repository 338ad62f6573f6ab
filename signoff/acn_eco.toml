include = ["signoff/acn_eco.limits.toml", "signoff/acn.limits.toml", "signoff/acn_eco.sources.toml"]
design = "design.json"

# The base's routed design and the ECO's own folder.
[vars]
base = "build/acn"
eco = "build/acn_revb"

[files]
synth = "$base/synth/acn.v"
def = "$eco/final/acn.def"
gds = "$eco/final/acn.gds"

# The feed points under the top level's M8 straps are in the include above, which make writes from the ECO's DEF.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the widest writable field is THRESHOLD's 12 bits, so write data above bit 11 and the strobes of bytes 2 and 3 select nothing"

# FROZEN
[frozen]
start = "$base/final/acn.def"
keep = ["ports", "logic", "clock_tree", "outline", "placement"]
except = ["input*", "output*"]
reason = "the port buffers (input*, output*) of request ports 2 and 3 follow their pins to the north edge"

# CHANGE LIMIT
# At most 3% of the base's placed instances, fill aside, may be added, removed, resized or moved, spare
# cells included. The bound is 3% of the 62,081 of release 1.2's routed base. Release 1.4's base holds 63,341
# by our own count, so the bound stays below 3% of it.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1862
