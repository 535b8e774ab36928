# ==============================================================================
# rptr.crossings.toml : clock-domain crossings of the rptr level
# ==============================================================================

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "tx_rst_n", "ring_rst_n"]
to     = ["u_rx_reset_sync.*", "u_tx_reset_sync.*", "u_ring_reset_sync.*"]
modes  = ["func"]
reason = "each domain reset is released through its own two-flop reset synchronizer"

# In shift test_mode bypasses the reset synchronizers, so each reset pin
# drives the asynchronous reset of every flop in its domain directly.
[[crossing]]
scheme = "other"
from   = ["rx_rst_n", "tx_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "reset pins must stay inactive while the chains shift, and test_mode bypasses the synchronizers"

# ------------------------------------------------------------------------------
# Gray pointers
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reframe.write_gray"]
stages = 3
reason = "reframing write pointer in Gray code, one stage longer than the restart flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_turnaround.*_gray"]
stages = 3
reason = "back-channel buffer pointers in Gray code, one stage longer than the restart flags"

# ------------------------------------------------------------------------------
# Restart and reset flags
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reframe.*_restart"]
stages = 2
reason = "reframing buffer restart flags, held for eight cycles by their own side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_turnaround.*_restart"]
stages = 2
reason = "back-channel restart flags, held for eight cycles after each domain reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.*_in_reset"]
stages = 2
reason = "in-reset flags: rx and tx read as levels by the ring node, and the ring's own flag read by rx and tx"

# ------------------------------------------------------------------------------
# Ring handshakes
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.*_config_request"]
stages = 3
reason = "configuration request toggles, one stage longer than the ring's in-reset flag so that a request cleared by a ring reset never arrives first"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.*_config_ack"]
stages = 2
reason = "configuration acknowledge toggles of the shadow handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.*_config_needed"]
stages = 2
reason = "configuration-needed levels, set by a domain reset and cleared by a load"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.*_holding_valid"]
stages = 2
reason = "holding-valid levels, cleared by a domain reset and set by the first copy after it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.*_snapshot_request", "u_ring.*_snapshot_ack"]
stages = 2
reason = "snapshot request and acknowledge toggles of the counter handshake"

# ------------------------------------------------------------------------------
# Held data
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_reframe.g_status[*].held"]
to     = ["u_reframe.status_read"]
reason = "group status taken only once the synchronized write pointer shows the group written"

[[crossing]]
scheme = "qualified"
from   = ["u_turnaround.g_entry[*].held"]
to     = ["u_turnaround.bcu_data"]
reason = "back-channel bytes read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.rx_held_correct_en", "u_ring.tx_held_fill_sel"]
to     = ["u_ring.correct_en", "u_ring.fill_sel"]
reason = "configuration shadows loaded on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.rx_holding", "u_ring.tx_holding_framing"]
to     = ["u_ring.rx_snapshot", "u_ring.tx_snapshot_framing"]
reason = "counter and status snapshots taken on the synchronized acknowledge toggle"
