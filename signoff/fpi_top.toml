include = "signoff/fpi_top.limits.toml"
design = "design.json"

[files]
synth = "build/fpi_top/1_synth.v"
odb = "build/fpi_top/6_final.odb"
gds = "build/fpi_top/6_final.gds"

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

[[macro]]
name = "fpi_slice"
lef = "build/fpi_slice/abstract/fpi_slice.lef"
gds = "build/fpi_slice/6_final.gds"
lib = { slow = "build/fpi_slice/abstract/fpi_slice_ss.lib", typical = "build/fpi_slice/abstract/fpi_slice_tt.lib", fast = "build/fpi_slice/abstract/fpi_slice_ff.lib" }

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
