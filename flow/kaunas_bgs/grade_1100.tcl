# ============================================================================
# grade_1100.tcl : kaunas_bgs settings of the 1.1 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set top_pin_table flow/kaunas_bgs/release_1_1_pins.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Repair at 0.909 ns stands more buffers where no logic stood. The last
# repair of placement stood a scan enable repeater 36 um up the channel
# between two north slices, out of reach of every group chosen before it,
# so the sites are chosen after that repair. The repair after the clock
# tree then stood a few buffers up to 32 um from the groups, which are
# moved into 23 um of one before the detailed route.
set spare_after_repair 1
set spare_reach_move   1
