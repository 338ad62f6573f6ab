include = ["signoff/acn_compact.limits.toml", "signoff/acn_compact_metal.sources.toml"]
design = "eco/port_disable.json"

# The routed start, the change's own folder and the patched RTL's netlist.
[vars]
start = "build/acn_compact"
metal = "build/acn_compact_metal"
synth = "build/port_disable/acn"

[files]
synth = "$synth/acn.v"
def = "$metal/final/acn.def"
gds = "$metal/final/acn.gds"

# The feed points under the top level's M8 straps are in the include above, which make writes from the change's DEF.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
# The change is made in metal alone: every cell, fill included, stays in its place, and the clock tree, pins
# and outline are those of its start.
[frozen]
start = "$start/final/acn.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
