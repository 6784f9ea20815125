# ============================================================================
# checks.mk : simulator and timer command lines of the own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Four states and zero delay on 4 threads. Netlists carry no timescale, so
# theirs is set to 1 ns. The checks put a file list in place of %FILES%
# and the bench module in place of %TOP%.
CHECK_SIM_COMMAND := $(SIM_TOOL) -nospecify --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
                     -f %FILES% --top %TOP%

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Scripts in the layout tool's Tcl, which takes OpenROAD's commands
CHECK_TIMER := $(LAYOUT_TOOL) -threads 4 -no_splash -exit
