# ============================================================================
# kaunas_bgs6.faults.toml : faults planted in the six-slice derivative
# ============================================================================
# The derivative reads its RTL and bench from its own patched copy, so each
# fault that patches a file writes the copy again.

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
[[fault]]
name  = "kaunas_bgs6_lumas_16"
patch = "tests/faults/kaunas_bgs6_lumas_16.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=pileup"

# ----------------------------------------------------------------------------
# Review faults of the top: resets and stream framing
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R4_tready_in_reset"
patch = "tests/faults/review_R4_tready_in_reset.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=stream_reset"

[[fault]]
name  = "review_R5_depth_abort"
patch = "tests/faults/review_R5_depth_abort.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=slice_reset"

[[fault]]
name  = "review_R11_packet_pairing"
patch = "tests/faults/review_R11_packet_pairing.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "review_R12_fifo_clear"
patch = "tests/faults/review_R12_fifo_clear.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "review_R13_tready_request"
patch = "tests/faults/review_R13_tready_request.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "review_R14_fifo_ahead"
patch = "tests/faults/review_R14_fifo_ahead.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=stream_reset"

# ----------------------------------------------------------------------------
# Review faults of the top: configuration
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R15_frame_start"
patch = "tests/faults/review_R15_frame_start.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=frames"

# ----------------------------------------------------------------------------
# Review faults of the top: slicer throughput
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R1_slicer_rate"
patch = "tests/faults/review_R1_slicer_rate.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=workload"

[[fault]]
name  = "review_R10_ring_depth"
patch = "tests/faults/review_R10_ring_depth.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=workload"

[[fault]]
name  = "review_R18_ring_size"
patch = "tests/faults/review_R18_ring_size.patch"
build = "make --no-print-directory DERIVATIVE=6 derivative-sources"
fails = "bench:run/test=workload"
