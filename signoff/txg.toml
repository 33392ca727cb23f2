# ------------------------------------------------------------------------
# txg.toml : sign-off configuration of the txg block
# ------------------------------------------------------------------------

include = "signoff/txg.limits.toml"
design  = "design.json"

# The layout is the ECO stage's output, which repairs the routed database
# of the flow. A trial layout in another folder is judged with
# -D layout=FOLDER.
[vars]
layout = "build/eco"

[files]
synth = "build/synth/txg.v"
def   = "$layout/results/asap7/txg/base/6_final.def"
gds   = "$layout/results/asap7/txg/base/6_final.gds"

# ------------------------------------------------------------------------
# Restricted libraries
# ------------------------------------------------------------------------

[[corner]]
name = "SS"
lib  = ["build/libs/*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
lib  = ["build/libs/*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
lib  = ["build/libs/*_FF_nldm_*.lib"]

# ------------------------------------------------------------------------
# Ports that the specification leaves open
# ------------------------------------------------------------------------

# Clocks, resets, test ports, and every port in shift mode, take the
# tightest functional budget, driver and load.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txg_shift.sdc"]

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each taken as data by a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.flush_req", "u_ring.snap_req"]
reason = "flush and snapshot requests of the four-phase handshakes, ring clock to core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.flush_ack", "u_ring.snap_ack"]
reason = "flush and snapshot acknowledges of the four-phase handshakes, core clock to ring clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot"]
reason = "snapshot held still while the ring copies it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "test inputs held by case analysis in every mode and set by the tester before the clocks run"

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Activity of the sustained workload, not of its second seed.
[power]
workload = "test=workload"

# ------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------

# Outstanding bits and resets
[[fault]]
patch = "tests/faults/outstanding_core_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/both_resets_clear_outstanding.patch"
fails = "bench:run/test=resets"

# Port gates in reset
[[fault]]
patch = "tests/faults/cpl_ready_ungated.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/port_hold_late.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/reset_unsynchronized.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/last_beat_lost_in_reset.patch"
fails = "bench:run/test=resets"

# Done bit and pick
[[fault]]
patch = "tests/faults/done_before_write.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/pick_before_last_request.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/pick_pointer_stuck.patch"
fails = "bench:run/test=review"

# Write buffer against reads
[[fault]]
patch = "tests/faults/read_over_full_buffer.patch"
fails = "bench:run/test=review"

# Header side path
[[fault]]
patch = "tests/faults/header_after_merge.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/faults/header_first_fragment_only.patch"
fails = "bench:run/test=review"

# Packet position past 16 bits
[[fault]]
patch = "tests/faults/position_bit16_not_sticky.patch"
fails = "bench:run/test=onelane"
