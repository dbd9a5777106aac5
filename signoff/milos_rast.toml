# ==============================================================
# milos_rast.toml   sign-off configuration, Milos-RAST block
# ==============================================================

include = "signoff/milos_rast.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/milos_rast.v"
def   = "build/flow/final/milos_rast.def"
gds   = "build/flow/final/milos_rast.gds"

# --------------------------------------------------------------
# Depth macro
# --------------------------------------------------------------

# The kit's model of this register file has other ports than its
# LEF, so the project's own behavioural model stands in.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, chained after global placement and chained again along the clock tree"

# --------------------------------------------------------------
# Netlist structure
# --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["tri_data[186]", "tri_data[187]", "tri_data[188]"]
reason = "bits 188:186 of every input beat are reserved and ignored by the interface specification, section 4"
