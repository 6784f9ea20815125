# ============================================================================
# kaunas_bgs.review_faults.toml : planted faults behind the review findings
# ============================================================================

# ----------------------------------------------------------------------------
# Resets and stream framing
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R4_tready_in_reset"
patch = "tests/faults/review_R4_tready_in_reset.patch"
fails = "bench:run/test=stream_reset"

[[fault]]
name  = "review_R5_depth_abort"
patch = "tests/faults/review_R5_depth_abort.patch"
fails = "bench:run/test=slice_reset"

[[fault]]
name  = "review_R11_packet_pairing"
patch = "tests/faults/review_R11_packet_pairing.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "review_R12_fifo_clear"
patch = "tests/faults/review_R12_fifo_clear.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "review_R13_tready_request"
patch = "tests/faults/review_R13_tready_request.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name  = "review_R14_fifo_ahead"
patch = "tests/faults/review_R14_fifo_ahead.patch"
fails = "bench:run/test=stream_reset"

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R15_frame_start"
patch = "tests/faults/review_R15_frame_start.patch"
fails = "bench:run/test=frames"

# ----------------------------------------------------------------------------
# Slicer throughput
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R1_slicer_rate"
patch = "tests/faults/review_R1_slicer_rate.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "review_R10_ring_depth"
patch = "tests/faults/review_R10_ring_depth.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "review_R18_ring_size"
patch = "tests/faults/review_R18_ring_size.patch"
fails = "bench:run/test=workload"
