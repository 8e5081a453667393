# ============================================================================
# acl_engine.toml  Sign-off configuration of the engine top
# ============================================================================

include = ["signoff/acl_engine.limits.toml", "signoff/acl_engine.bumps.toml"]
design  = "designs/acl_engine.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/acl_engine/results/asap7/acl_engine/base/1_2_yosys.v"
odb   = "$flow/acl_engine/results/asap7/acl_engine/base/6_final.odb"
gds   = "$flow/acl_engine/results/asap7/acl_engine/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit ships no simulation model of this SRAM.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# The slice's views are written from its routed layout, one corner a session.
[[macro]]
name = "acl_slice"
lef  = "$flow/acl_slice/results/asap7/acl_slice/base/acl_slice.lef"
gds  = "$flow/acl_slice/results/asap7/acl_slice/base/6_final.gds"
lib  = { slow = "$flow/acl_slice/results/asap7/acl_slice/base/acl_slice_slow.lib", typical = "$flow/acl_slice/results/asap7/acl_slice/base/acl_slice_typical.lib", fast = "$flow/acl_slice/results/asap7/acl_slice/base/acl_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB address is a byte address over word registers, so its two low bits are ignored"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/acl_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acl_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously into a synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_write_cdc.acknowledge", "u_write_cdc.busy", "u_write_cdc.engine_ready", "u_write_cdc.request"]
reason = "the rule-write request and acknowledge of the four-phase handshake, and the BUSY and engine-ready levels, each cross into two flip-flops of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.g_stage[*].value"]
to     = ["u_write_cdc.write_bounds", "u_write_cdc.write_index"]
reason = "the APB staging registers hold still from the commit until the acknowledge returns, and the main domain copies them only on the synchronized request"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
