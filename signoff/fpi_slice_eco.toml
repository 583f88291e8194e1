include = "signoff/fpi_slice.limits.toml"
name = "fpi_slice_eco"
design = "designs/fpi_slice_eco.json"

[files]
synth = "build/eco/fpi_slice/1_synth.v"
odb = "build/eco/fpi_slice/6_final.odb"
gds = "build/eco/fpi_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpi_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpi_slice_shift.sdc"]

# port budgets, derived from the half period left to the top at each channel crossing
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the kit's own model ORs writes into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock mux or divider, so test_mode only keeps its port list the same as the other partition's, held 0 in function and 1 in shift"

# The ECO revision starts from the base revision's routed slice. Pins, outline
# and clock tree stay as they are, and the new registers are the tree's only
# new sinks.
[frozen]
start = "build/fpi_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_write_queue.head_age*"]
reason = "the head's age counter is new in the ECO revision and joins existing clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
