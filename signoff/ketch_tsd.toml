include = ["signoff/ketch_tsd.limits.toml", "signoff/$variant.toml"]
name = "ketch_tsd-$variant"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/ketch_tsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ketch_tsd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORTS THAT ARE NOT READ
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, and a transfer starts on the registered select with at least one wait state, so the enable phase carries nothing"

# SCAN
# The chains are stitched after placement, so the netlist's scan ports differ from the RTL's tied outputs.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# DECKS
# The kit's extra rules run on one core and took over an hour on this die; a release of this size leaves them
# out as well.
[decks]
extra_rules = false

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_drop_count.gray", "u_ctrl.u_period_count.gray", "u_ctrl.u_window_count.gray",
        "u_ctrl.u_period_done_event.toggle", "u_ctrl.u_window_done_event.toggle",
        "u_ctrl.u_request_cdc.request", "u_ctrl.u_request_cdc.acknowledge",
        "u_ctrl.u_settings_cdc.request", "u_ctrl.u_settings_cdc.acknowledge", "u_ctrl.u_sequencer.busy"]
reason = "Gray-coded counts, event toggles, the four-phase handshakes of the settings and memory crossings, and the busy level, each into a two-flop synchronizer. The drop event is raised in the APB domain from the synchronized drop count."

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_settings_cdc.held_data"]
to = ["u_ctrl.u_settings_cdc.destination_data"]
reason = "the settings word is loaded only while no request is out and never while the APB domain is in reset, so it is held from the request until the acknowledge and over an APB reset until the core has stopped taking, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_request_cdc.held_request"]
to = ["u_ctrl.u_request_cdc.destination_request"]
reason = "a memory request is loaded only while no request is out and never while the APB domain is in reset, so it is held from the request until the acknowledge and over an APB reset until the core has stopped taking, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_request_cdc.response"]
to = ["u_ctrl.u_apb.acc_addr", "u_ctrl.u_apb.apb_prdata", "u_ctrl.u_apb.apb_pslverr", "u_ctrl.u_apb.replica_addr", "u_ctrl.u_apb.replica_high"]
reason = "the response is held from the acknowledge until the request falls, and the APB side takes it on the synchronized acknowledge"

# The other domain's synchronizer has no asynchronous clear, so that each domain uses the other's reset state
# only at its own clock edges. Any other register that a reset pin reaches is an unlisted crossing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset_sync.stage1", "u_core_reset_pclk_sync.stage1", "u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2",
      "u_apb_reset_clk_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own domain's reset synchronizer and into a synchronizer of the other domain that samples it at that domain's clock edges"

# SCAN PORTS IN FUNCTIONAL MODE
# The stitched chains are idle in functional mode; their ports keep a fifth of the core period outside the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.5625]
output_ns = [0.0, 1.5625]

# PORTS IN SCAN SHIFT
# In shift every port is timed against the 40 ns clock, with a fifth of the period outside the block each way.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
