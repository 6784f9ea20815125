# ============================================================================
# kaunas_bgs6_repair.toml : sign-off of the six-slice derivative's top level
# ============================================================================
include = ["signoff/kaunas_bgs6.limits.toml", "signoff/kaunas_bgs6.sources.toml",
           "signoff/kaunas_bgs6_repair.faults.toml", "signoff/kaunas_bgs6_repair.check_faults.toml"]

# The repaired RTL and bench with six slices, written by
# make DERIVATIVE=6 derivative-sources
design  = "build/kaunas_bgs6_repair/design.json"

[vars]
slice_views = "build/bgs_slice_repair/views"

[files]
synth = "build/kaunas_bgs6_repair/synth.v"
def   = "build/kaunas_bgs6_repair/final.def"
gds   = "build/kaunas_bgs6_repair/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kaunas_bgs6.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/kaunas_bgs6.sdc"]
vars = { SDC_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The stream ports keep their functional budgets while shifting.
[[timing.port]]
name      = ["s_match_*", "s_guide_*", "m_depth_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.830]

[[timing.port]]
name      = ["stat_phase*"]
output_ns = [0.0, 0.500]

# The tester drives and strobes the chains at 40% of the shift period.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The 1.0 GHz grade's slice as it was signed off, whose own run is named so
# that the levels check reads its verdict on this GDS and RTL
[[macro]]
name   = "bgs_slice"
lef    = "$slice_views/bgs_slice.lef"
gds    = "build/bgs_slice_repair/final.gds"
lib    = { slow = "$slice_views/bgs_slice_ss.lib", typical = "$slice_views/bgs_slice_tt.lib", fast = "$slice_views/bgs_slice_ff.lib" }
report = "build/signoff/bgs_slice_repair/report.json"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme   = "synchroniser"
from     = ["u_match_fifo.wr_ptr_gray", "u_guide_fifo.wr_ptr_gray", "u_depth_fifo.rd_ptr_gray"]
gated_by = ["u_reset_ctrl.clear_request"]
reason   = "Gray pointers from clk_stream into two bgs_sync stages on clk_core, held at zero while the core side clears its FIFO pointers"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_match_fifo.rd_ptr_gray", "u_guide_fifo.rd_ptr_gray", "u_depth_fifo.wr_ptr_gray"]
gated_by = ["u_stream_port.clear_ack"]
reason   = "Gray pointers from clk_core into two bgs_sync stages on clk_stream, held at zero while the stream side acknowledges a clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_port.clear_needed", "u_stream_port.clear_ack", "u_reset_ctrl.clear_request"]
reason = "levels of the FIFO clear handshake, each held until the far side answers through its own bgs_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_match_fifo.g_row*", "u_guide_fifo.g_row*", "u_depth_fifo.g_row*"]
reason = "FIFO rows are read only once the synchronized write pointer has passed them, and are not written again until the synchronized read pointer has"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_stream_n", "u_stream_port.u_stream_reset.second"]
to     = ["*u_core_reset.first", "*u_stream_reset.first"]
modes  = ["func"]
reason = "each reset is released through the two stages of a bgs_reset_sync in the domain that takes it"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_stream_n"]
to     = ["u_reset_ctrl.state", "u_reset_ctrl.engine_rst", "u_reset_ctrl.clear_request",
          "u_cfg_decoder.map_width", "u_cfg_decoder.map_height", "u_cfg_decoder.x_step", "u_cfg_decoder.y_step",
          "u_cfg_decoder.lambda", "u_cfg_decoder.iterations", "u_cfg_decoder.shadow_*",
          "u_stream_port.match_ready", "u_stream_port.guide_ready", "u_stream_port.match_begun",
          "u_stream_port.match_open", "u_stream_port.guide_begun", "u_stream_port.guide_open",
          "u_stream_port.target", "u_stream_port.match_discard", "u_stream_port.guide_discard",
          "u_stream_port.clear_needed", "u_stream_port.blocked", "u_stream_port.depth_held",
          "u_stream_port.depth_open", "u_stream_port.abort_pending", "u_stream_port.m_depth_tlast",
          "u_stream_port.m_depth_tuser"]
modes  = ["func"]
reason = "bgs_reset_sync ANDs the reset pin with its last stage, so its output falls at once without a clock and rises only after two edges of its domain; it reaches only these registers, each of which it resets, and the handshake outputs that it shuts"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
modes  = ["func"]
reason = "in functional mode scan_en is held low, so a slice's scan input reaches only the scan pin of its first chain cell, which the cell's multiplexer does not select"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_match_tdata[49]", "s_match_tdata[5*]", "s_match_tdata[60]", "s_match_tdata[61]"]
reason = "bits 61 to 49 of a match beat are reserved in every kind of beat and are not kept"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/kaunas_bgs6_repair/kaunas_bgs.lef"
built     = "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs.lef"

[[rebuilt]]
committed = "views/kaunas_bgs6_repair/kaunas_bgs_*.lib"
built     = "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_*.lib"

[[rebuilt]]
committed = "views/kaunas_bgs6_repair/kaunas_bgs_spares.csv"
built     = "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_spares.csv"
