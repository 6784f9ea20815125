# ============================================================================
# kaunas_bgs_1100_repair.faults.toml : review faults on the 1.1 GHz grade
# ============================================================================
# The grade reads patched files from its own copy of the RTL, so each fault
# that patches a file writes the copy again.

# ----------------------------------------------------------------------------
# Resets and stream framing
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R4_tready_in_reset"
patch = "tests/faults/review_R4_tready_in_reset.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=stream_reset"

[[fault]]
name  = "review_R5_depth_abort"
patch = "tests/faults/review_R5_depth_abort.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=slice_reset"

[[fault]]
name  = "review_R11_packet_pairing"
patch = "tests/faults/review_R11_packet_pairing.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "review_R12_fifo_clear"
patch = "tests/faults/review_R12_fifo_clear.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "review_R13_tready_request"
patch = "tests/faults/review_R13_tready_request.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "review_R14_fifo_ahead"
patch = "tests/faults/review_R14_fifo_ahead.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=stream_reset"

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R15_frame_start"
patch = "tests/faults/review_R15_frame_start.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=frames"

# ----------------------------------------------------------------------------
# Slicer throughput
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R1_slicer_rate"
patch = "tests/faults/review_R1_slicer_rate.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=workload"

[[fault]]
name  = "review_R10_ring_depth"
patch = "tests/faults/review_R10_ring_depth.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=workload"

[[fault]]
name  = "review_R18_ring_size"
patch = "tests/faults/review_R18_ring_size.patch"
build = "make --no-print-directory GRADE=1100 grade-sources"
fails = "bench:run/test=workload"

# ----------------------------------------------------------------------------
# Stream reset into the FIFO write side
# ----------------------------------------------------------------------------
# The repair's match input taken through the gated handshake output again.
# The fault needs no layout, so the netlist is synthesized again and written
# as the final DEF, where the crossings check finds the stream reset reaching
# the match FIFO's write pointers and row gates, which it does not reset.
[[fault]]
name  = "repair_write_async_gate"
patch = "tests/faults/repair_write_async_gate.patch"
build = "make --no-print-directory GRADE=1100 grade-sources && make --no-print-directory GRADE=1100 fault-netlist-def-kaunas_bgs"
fails = "crossings:unlisted/func"
needs = ["build/bgs_slice_1100_repair/views/bgs_slice.lef", "build/bgs_slice_1100_repair/views/bgs_slice_ss.lib", "build/kaunas_bgs_1100_repair/design.json"]
