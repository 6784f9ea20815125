# ============================================================================
# bgs_slice.review_faults.toml : planted faults behind the review findings
# ============================================================================

[[fault]]
name  = "review_R2_jacobi_reciprocal"
patch = "tests/faults/review_R2_jacobi_reciprocal.patch"
fails = "bench:run/test=sparse"

[[fault]]
name  = "review_R3_splat_overflow"
patch = "tests/faults/review_R3_splat_overflow.patch"
fails = "bench:run/test=pileup"

[[fault]]
name  = "review_R17_pass_c_response"
patch = "tests/faults/review_R17_pass_c_response.patch"
fails = "bench:run/test=workload"
