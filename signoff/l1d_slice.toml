include = "signoff/l1d_slice.limits.toml"
design = "designs/l1d_slice.json"

[files]
synth = "build/l1d_slice/synth.v"
def = "build/l1d_slice/final.def"
gds = "build/l1d_slice/final.gds"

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
workload = "test=workload"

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

# HAND-OFF BUDGETS
# The committed budgets must be those that the hand-off generates.
[[rebuilt]]
committed = "handoff/l1d_slice_budgets.csv"
built = "build/handoff/l1d_slice_budgets.csv"

# FAULTS OF THE OWN CHECKS
# The bad inputs of the floorplan and scan checks' own cases, each planted
# in place of the routed slice's file that the check reads.
[[fault]]
name = "floorplan_bad_def"
build = "cp tests/cases/floorplan_bad/l1d_slice.def build/l1d_slice/final.def"
command = "python3 flow/checks/check_floorplan.py flow/checks/l1d_slice.toml build/l1d_slice/final.def"
says = "l1d_slice: FAIL, 8 checks"
needs = ["build/l1d_slice/final.def"]

[[fault]]
name = "scan_chains_swapped"
build = "bash tests/faults/scan_break.sh --swap 2 5"
command = "make scan-shift-slice"
says = "FAIL chain 2: starts at scan_in[5]"
needs = ["build/l1d_slice/final.v"]

[[fault]]
name = "scan_input_open"
build = "bash tests/faults/scan_break.sh --open 6"
command = "make scan-shift-slice"
says = "has pin SI unconnected"
needs = ["build/l1d_slice/final.v"]

[[fault]]
name = "scan_enable_tied"
build = "bash tests/faults/scan_break.sh --tie-enable 3"
command = "make scan-shift-slice"
says = "scan enables not driven by scan_en"
needs = ["build/l1d_slice/final.v"]
