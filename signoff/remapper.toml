# ==============================================================================
# remapper.toml: sign-off configuration of the remapper
# ==============================================================================

include  = "signoff/remapper.limits.toml"
design   = "design.json"
patience = 4

# The flow's build folder, and its routed layout: eco after the ECO stage,
# or final before it (-D layout=final)
[vars]
build  = "build/flow"
layout = "eco"

[files]
synth = "$build/synth.v"
odb   = "$build/$layout.odb"
gds   = "$build/$layout.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/remapper_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/remapper_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched into chains after placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["initializing", "u_apb.bridge_req", "u_apb_bridge.bridge_ack",
          "u_region_table.all_idle", "u_region_table.past_commit"]
reason = "single-bit levels of the register handshake and of the status that APB reads, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["prst_n"]
to     = ["u_apb_reset_main.stage"]
modes  = ["func"]
reason = "the APB reset also resets the main end of the register handshake, through a synchronizer in the clk domain, and that end then waits for the request to be seen low"

[[crossing]]
scheme = "reset"
from   = ["prst_n"]
to     = ["u_apb_reset.stage"]
modes  = ["func"]
reason = "the APB reset enters its own domain through the three-flop reset synchronizer of pclk, so that both its assertion and its release reach the logic on a pclk edge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bridge_write", "u_apb.bridge_addr", "u_apb.bridge_wdata"]
reason = "request fields held by the APB domain while bridge_req is high, taken in the clk domain when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.bridge_err", "u_apb_bridge.bridge_rdata"]
reason = "answer written only as bridge_ack rises, which the clk domain does only after seeing bridge_req low since the previous answer, and reset by neither reset, so it holds until the pclk domain has taken it on the synchronized acknowledge or abandoned it and lowered bridge_req"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
