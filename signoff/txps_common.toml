# =============================================================================
# txps_common.toml: sign-off settings shared by both speed grades
# =============================================================================

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Power is taken on the sustained random stream of the workload run, from
# the start of its rate measurement, 200 cycles after the first symbols with
# the filter history full, to its end. Before it lie reset, the tap store
# writes and a version load with no symbols in the filter; after it the
# clip checks and two streams of 65,600 cycles of one saturating symbol
# pattern, which hardly toggle.
[power]
from_ns = "stream_start_ns"
to_ns   = "workload_end_ns"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous to clk and passes the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n high while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.busy", "u_cdc.ready", "u_cdc.reset_query",
          "u_cdc.reset_seen"]
reason = "handshake levels of the AHB crossing, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.request_addr", "u_cdc.request_write", "u_cdc.request_wdata",
          "u_cdc.response_error", "u_cdc.response_rdata"]
reason = "request and response words, held while their level is up and read only after it is synchronized"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE; the slave treats every transfer as a single one and takes it on bit 1 alone"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "txps_ahb"
text   = ["default"]
reason = "the slave state has five used codes of eight and reset enters IDLE, so no input reaches the default arm"
