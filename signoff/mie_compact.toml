# ============================================================================
# mie_compact.toml  Sign-off configuration of the compact derivative's top
# ============================================================================
include = "signoff/mie_compact.limits.toml"
design  = "designs/mie_compact.json"

[files]
synth = "build/mie_metal/synth/mie.v"
def   = "build/compact/mie/final/mie.def"
gds   = "build/compact/mie/final/mie.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mie_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mie_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["build/metal/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/metal/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["build/metal/src/rtl/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/metal/src/rtl/models/fakeram7_128x64.sv"]

# The released partition, placed four times
[[macro]]
name = "mie_gfmul"
lef  = "build/mie_gfmul/views/mie_gfmul.lef"
gds  = "build/mie_gfmul/final/mie_gfmul.gds"
lib  = { slow = "build/mie_gfmul/views/mie_gfmul_ss.lib", typical = "build/mie_gfmul/views/mie_gfmul_tt.lib", fast = "build/mie_gfmul/views/mie_gfmul_ff.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, "u_posmul/scan_in" = 0, "g_lane*/scan_in" = 0 }
ports  = ["scan_out*"]
reason = "chains are stitched by location after the first placement, through each partition's scan input, which only its scan flops read while scan_en is 1"
stage  = "layout"

# ============================================================================
# Scan ports in the functional mode
# ============================================================================
# Nothing shifts in this mode, so the scan ports keep the shift mode's share.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ============================================================================
# Crossings
# ============================================================================
# Each reset port clears its synchroniser asynchronously; the release passes
# two core_clk or mgmt_clk edges there.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.release_first", "u_core_reset.release_second"]
reason = "core reset synchroniser: asynchronous assertion, release after two core_clk edges"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["mgmt_rst_n"]
to     = ["u_mgmt_reset.release_first", "u_mgmt_reset.release_second"]
reason = "management reset synchroniser: asynchronous assertion, release after two mgmt_clk edges"

# Each domain's fully synchronised reset enters the other domain through a
# two-stage synchroniser in the APB bridge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.sync_second"]
to     = ["u_apb.u_core_reset_sync.capture"]
reason = "core reset into the bridge's management side, which answers PSLVERR while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mgmt_reset.sync_second"]
to     = ["u_apb.u_mgmt_reset_sync.capture"]
reason = "management reset into the bridge's core side, which then clears its handshake"

# The bridge's four-phase handshake: request and acknowledge each cross
# through a two-stage synchroniser.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request"]
to     = ["u_apb.u_request_sync.capture"]
reason = "APB request level into core_clk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge"]
to     = ["u_apb.u_acknowledge_sync.capture"]
reason = "core acknowledge level into mgmt_clk, four-phase handshake"

# Address, write data and response are held stable while the handshake
# crosses, and are captured only once its synchronised edge is seen.
[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "request payload, held while the request is up and captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.response_error", "u_apb.response_rdata"]
reason = "response, held while the acknowledge is up and taken on the synchronised acknowledge"

# Synthesis merged each reset's test bypass (test_mode ? port : synchronised
# copy) into the gates of the functional flops' synchronous resets and of the
# ready gating, so each port stays in their structure although test_mode = 0
# makes them independent of it in this mode.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "mgmt_rst_n"]
reason = "test bypass of the reset synchronisers, constant in the functional mode; the functional flops take the synchronised copies"

# ============================================================================
# Supply
# ============================================================================
# The top's M9 straps are its supply pins, and the chip feeds them along their
# length from the layers above, so the static drop is computed with the pins
# as the sources, the sign-off default. The chip's drop up to those pins is
# the chip's own budget.
