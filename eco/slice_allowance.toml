# ============================================================================
# slice_allowance.toml : changes beyond the patch's nets, with their trials
# ============================================================================

# The new cells take sites that fill held, and the fill of those rows is put
# back around them, with new names where a row's order changed
[[cell]]
name   = "FILLER_*"
trial  = "development build of 2026-12-23: 63 fill cells removed, 42 added and 11 renamed or moved, all in the rows of the new cells"
reason = "fill is base layers only and the change is a base-layer change"

# The net of stage1_diagonal[6] loses a pin of a removed cell, so its wiring
# is routed again on M2 to M4, and its one M5 wire and two V4 vias of release
# 1.1 are removed with it. No shape may be added on either layer.
[[layer]]
name   = "M5"
net    = "_02563_"
trial  = "development build of 2026-12-23: net _02563_ had one M5 wire in release 1.1, removed by the new route"
reason = "a removed wire of a patched net; no shape is added on M5"

[[layer]]
name   = "V4"
net    = "_02563_"
trial  = "development build of 2026-12-23: net _02563_ had two V4 vias in release 1.1, removed by the new route"
reason = "removed vias of a patched net; no via is added on V4"
