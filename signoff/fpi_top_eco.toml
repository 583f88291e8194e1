# The ECO revision of the top: the base top's layout, unchanged, on the ECO
# revision's slice. Its GDS is the base top's merged with the ECO slice's, and its
# timing reads the ECO slice's views.
include = "signoff/fpi_top.limits.toml"
name = "fpi_top_eco"
design = "designs/fpi_top_eco.json"

[files]
synth = "build/eco/fpi_top/1_synth.v"
odb = "build/eco/fpi_top/6_final.odb"
gds = "build/eco/fpi_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpi_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpi_top_shift.sdc"]

# port budgets that the specification leaves open: scan ports in function, and every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# partitions, hardened at their own level
[[macro]]
name = "fpi_search"
lef = "build/fpi_search/abstract/fpi_search.lef"
gds = "build/fpi_search/6_final.gds"
lib = { slow = "build/fpi_search/abstract/fpi_search_ss.lib", typical = "build/fpi_search/abstract/fpi_search_tt.lib", fast = "build/fpi_search/abstract/fpi_search_ff.lib" }

# the ECO revision's slice
[[macro]]
name = "fpi_slice"
lef = "build/eco/fpi_slice/abstract/fpi_slice.lef"
gds = "build/eco/fpi_slice/6_final.gds"
lib = { slow = "build/eco/fpi_slice/abstract/fpi_slice_ss.lib", typical = "build/eco/fpi_slice/abstract/fpi_slice_tt.lib", fast = "build/eco/fpi_slice/abstract/fpi_slice_ff.lib" }

# memories inside the partitions; the kit's own models OR writes into the old word
[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken through its own fpi_reset_sync, and joined only ahead of the divider's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "the synchronizers' flops take no scan cell, so in shift both resets still reach only their synchronizers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches that the flow puts on a scan chain where it passes between clk and axil_clk registers; each is open while its launching register's clock is low, and only a scan input reads it"

[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
  "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
  "s_axil_wdata[1]", "s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]",
  "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[13]",
  "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]",
  "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
  "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
  "s_axil_wdata[30]", "s_axil_wdata[31]"
]
reason = "registers sit at word addresses and every write is a full word, so the address's two low bits and the write strobes are ignored; the only written fields are CLEAR_COUNTERS (CONTROL bit 0) and the write-one-to-clear bits 12 to 8 of STATUS, so the other data bits are never read"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every response is OKAY, so both response fields are tied to 0"

# The top's own layout is the base revision's: no cell, place, pin, wire or
# clock-tree change.
[frozen]
start = "build/fpi_top/6_final.odb"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO changes the slice alone, and the top is signed off again on the ECO slice's views with its layout unchanged"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 0
