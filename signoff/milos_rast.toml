# ==============================================================
# milos_rast.toml   sign-off configuration, Milos-RAST block
# ==============================================================

include = "signoff/milos_rast.limits.toml"
design  = "design.json"

# The timing audit behind the clock, constraint and exception checks runs
# single-threaded for about an hour on this block (61 minutes in run r22),
# and under load it ran past its time-out of 60 minutes in run r23.
patience = 3

# --------------------------------------------------------------
# Goals of the 1.2 GHz speed grade (specification, section 5)
# --------------------------------------------------------------

# The locked limits give the longest period allowed, 888.8 ps. The grade
# runs at 833.3 ps, and keeps 10 ps of setup slack at SS for the metal-only
# changes that may follow it.
[[goal]]
figure = "period_ns"
max    = 0.8334

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# Power takes the activity of the workload stream alone. The rate windows
# that follow it in the same run send their triangles under ALWAYS without
# depth writes or merging.
[power]
to_ns = "workload_end_ns"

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

# --------------------------------------------------------------
# Mutants of the release 1.3 lines
# --------------------------------------------------------------

# The drawn mutants seldom fall on the few lines that release 1.3 changed
# (the beat rule of tri_in and the empty-tile flag of quad_out), so each of
# those lines has a fault of its own.

[[fault]]
patch = "tests/faults/unknown_drops_tri0.patch"   # an unknown beat drops a held TRI0 again, as in release 1.2
fails = "bench"

[[fault]]
patch = "tests/faults/state_keeps_tri0.patch"   # a STATE no longer drops a held TRI0
fails = "bench"

[[fault]]
patch = "tests/faults/tile_keeps_tri0.patch"   # a TILE no longer drops a held TRI0
fails = "bench"

[[fault]]
patch = "tests/faults/flag_reset_clear.patch"   # the empty-tile flag resets to 0
fails = "bench"

[[fault]]
patch = "tests/faults/flag_not_cleared_by_quad.patch"   # a quad word leaves the empty-tile flag set
fails = "bench"

[[fault]]
patch = "tests/faults/flag_on_quad_words.patch"   # quad words carry the flag in bit 62
fails = "bench"

[[fault]]
patch = "tests/faults/output_register_without_flag.patch"   # a marker loaded straight into the output register loses the flag
fails = "bench"

[[fault]]
patch = "tests/faults/skid_entry_without_flag.patch"   # a marker held in the skid entry loses the flag
fails = "bench"

[[fault]]
patch = "tests/faults/flag_cleared_at_port_transfer.patch"   # the flag follows transfers at the port instead of words accepted from the window
fails = "bench"

# A fault whose only symptom is a later first quad fails the bench, since
# the latency run fails on any isolated triangle over 16 cycles.

[[fault]]
patch = "tests/faults/no_pairs.patch"   # the scanner never pairs a block with its east neighbour
fails = "bench"
