# ==============================================================
# milos_rast_eco.toml   sign-off of release 1.3, metal-only change
# ==============================================================

include = "signoff/milos_rast.limits.toml"
name    = "milos_rast-eco"
design  = "build/metal_eco/src/design.json"

# The patched copy's synthesis is the reference of the equivalence check,
# and the layout is release 1.2's database with the change in metal.
[files]
synth = "build/metal_eco/synth/milos_rast.v"
def   = "build/metal_eco/layout/milos_rast.def"
gds   = "build/metal_eco/layout/milos_rast.gds"

# --------------------------------------------------------------
# Release 1.2 base layers
# --------------------------------------------------------------

[frozen]
start  = "build/flow/final/milos_rast.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.3 is a metal-only change of release 1.2: every cell, its place and flavour, the fill, the ports and the clock tree stay, and only wires, vias and the connections of spare cells and of the changed pins differ"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Of the 15 ps of setup guard of release 1.2, 10 ps are kept for this
# change and 5 ps stay as cover.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.005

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
reason = "scan flops are swapped in after the floorplan, chained after global placement and chained again along the clock tree; the spare flop that release 1.3 uses keeps its place in its chain"

# --------------------------------------------------------------
# Netlist structure
# --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["tri_data[186]", "tri_data[187]", "tri_data[188]"]
reason = "bits 188:186 of every input beat are reserved and ignored by the interface specification, section 4"

# --------------------------------------------------------------
# Mutants of the changed lines
# --------------------------------------------------------------

# The drawn mutants seldom fall on the few changed lines, so each change
# has faults of its own, planted in the patched copy.

[[fault]]
patch = "eco/faults/unknown_drops_tri0.patch"   # an unknown beat drops a held TRI0 again, as in release 1.2
fails = "bench"

[[fault]]
patch = "eco/faults/state_keeps_tri0.patch"   # a STATE no longer drops a held TRI0
fails = "bench"

[[fault]]
patch = "eco/faults/tile_keeps_tri0.patch"   # a TILE no longer drops a held TRI0
fails = "bench"

[[fault]]
patch = "eco/faults/flag_reset_clear.patch"   # the empty-tile flag resets to 0
fails = "bench"

[[fault]]
patch = "eco/faults/flag_not_cleared_by_quad.patch"   # a quad word leaves the empty-tile flag set
fails = "bench"

[[fault]]
patch = "eco/faults/flag_on_quad_words.patch"   # quad words carry the flag in bit 62
fails = "bench"

[[fault]]
patch = "eco/faults/output_register_without_flag.patch"   # a marker loaded straight into the output register loses the flag
fails = "bench"

[[fault]]
patch = "eco/faults/skid_entry_without_flag.patch"   # a marker held in the skid entry loses the flag
fails = "bench"

[[fault]]
patch = "eco/faults/flag_cleared_at_port_transfer.patch"   # the flag follows transfers at the port instead of words accepted from the window
fails = "bench"
