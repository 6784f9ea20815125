# ============================================================================
# bgs_slice_repair.faults.toml : review faults on the 1.0 GHz grade slice
# ============================================================================
# The grade reads patched files from its own copy of the RTL, so each fault
# that patches a file writes the copy again.

# ----------------------------------------------------------------------------
# Review faults of the release 1.1 slice
# ----------------------------------------------------------------------------
[[fault]]
name  = "review_R2_jacobi_reciprocal"
patch = "tests/faults/review_R2_jacobi_reciprocal.patch"
build = "make --no-print-directory GRADE=1000 grade-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "review_R3_splat_overflow"
patch = "tests/faults/review_R3_splat_overflow.patch"
build = "make --no-print-directory GRADE=1000 grade-sources"
fails = "bench:run/test=pileup"

[[fault]]
name  = "review_R17_pass_c_response"
patch = "tests/faults/review_R17_pass_c_response.patch"
build = "make --no-print-directory GRADE=1000 grade-sources"
fails = "bench:run/test=workload"

# ----------------------------------------------------------------------------
# Rounded reciprocal codes of release 1.3
# ----------------------------------------------------------------------------
# Each puts one code of the prepare unit's table back to its release 1.2
# value, and the sparse run's first frame finds it.
[[fault]]
name  = "eco_mu_f3"
patch = "tests/faults/eco_mu_f3.patch"
build = "make --no-print-directory GRADE=1000 grade-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f4"
patch = "tests/faults/eco_mu_f4.patch"
build = "make --no-print-directory GRADE=1000 grade-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f10"
patch = "tests/faults/eco_mu_f10.patch"
build = "make --no-print-directory GRADE=1000 grade-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f11"
patch = "tests/faults/eco_mu_f11.patch"
build = "make --no-print-directory GRADE=1000 grade-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f13"
patch = "tests/faults/eco_mu_f13.patch"
build = "make --no-print-directory GRADE=1000 grade-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f15"
patch = "tests/faults/eco_mu_f15.patch"
build = "make --no-print-directory GRADE=1000 grade-sources"
fails = "bench:run/test=sparse"
