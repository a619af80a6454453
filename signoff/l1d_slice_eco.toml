include = "signoff/l1d_slice.limits.toml"
design = "eco/l1d_slice.json"

[files]
synth = "build/eco/l1d_slice/synth.v"
def = "build/l1d_slice/eco/final.def"
gds = "build/l1d_slice/eco/final.gds"

# FROZEN BASE
# The changed slice is laid out on the routed base: its outline, pins and
# the places of the cells that it keeps stay as they were.
[frozen]
start = "build/l1d_slice/final.def"
keep = ["outline", "pins", "pin_order", "placement"]
# The gates of the select that the change makes dead go, and two names of
# the base come back on new gates elsewhere, as the layout update's log and
# the ECO record list them.
except = ["_26574_", "_26718_", "_29874_", "_29875_", "_29876_", "_29881_", "_29882_", "_29883_", "_29884_",
          "_29885_", "_29886_", "_29887_", "_29890_", "_29893_", "_29894_", "_29895_", "_29902_", "_29903_",
          "_29904_", "_29905_", "_29908_", "_29909_", "_29910_", "_29912_", "_29913_", "_29920_", "_29922_",
          "_29923_", "_29892_", "_29911_"]
reason = "the late change is an ECO on the signed-off slice; the cells it removes are the dead gates of the old select"

# CHANGED CELLS
# Cells added and removed against the base, at most 3% of the base's 19,668
# routed cells.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed"
max = 590.0

[[mode]]
name = "func"
sdc = ["constraints/l1d_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload,eco=1"

# PORT BUDGETS
# Derived from the top's budgets and the wires across its bands, in the port budget notes.
[[timing.port]]
name = ["fill_write"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["fill_id*", "fill_beat", "fill_data*"]
modes = ["func"]
input_ns = [0.0, 0.950]

[[timing.port]]
name = ["col_data*", "col_valid*"]
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["ev_data*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["st_array", "st_way*", "st_buffer*", "inst_*", "vic_*"]
modes = ["func"]
input_ns = [0.0, 0.950]

# north pins, reset and scan
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# HAND-OFF VIEWS
# The committed abstract, timing views and budgets must be those of the build.
[[rebuilt]]
committed = "handoff/l1d_slice.lef"
built = "build/l1d_slice/eco/l1d_slice.lef"

[[rebuilt]]
committed = "handoff/l1d_slice_*.lib"
built = "build/l1d_slice/eco/l1d_slice_*.lib"

[[rebuilt]]
committed = "handoff/l1d_slice_budgets.csv"
built = "build/handoff/eco/l1d_slice_budgets.csv"
