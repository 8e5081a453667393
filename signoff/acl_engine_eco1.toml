# ============================================================================
# acl_engine_eco1.toml  Sign-off of the engine after ECO 1
# ============================================================================

include = ["signoff/acl_engine.limits.toml", "signoff/acl_engine.bumps.toml"]
design  = "designs/acl_engine_eco1.json"

[vars]
flow = "build/flow"
base = "build/flow/acl_engine/results/asap7/acl_engine/base"
eco  = "build/flow/acl_engine/results/asap7/acl_engine/eco1"

# The patched RTL, synthesized as the base was, is the reference of equiv.
[files]
synth = "$eco/1_2_yosys.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# ECO against release 1.1
# ----------------------------------------------------------------------------
# The cones' new gates (eco1_*) and the filler around them are added cells,
# which the placement item does not count; the gates listed are the old
# cones' gates that the ECO removes, as its run lists them.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          "u_apb_regs.locked$_SDFFE_PN0P_",
          "u_apb_regs._0880_", "u_apb_regs._0881_", "u_apb_regs._0885_", "u_apb_regs._0886_", "u_apb_regs._0887_", "u_apb_regs._0894_",
          "u_apb_regs._0895_", "u_apb_regs._1239_", "u_apb_regs._1240_", "u_apb_regs._1241_", "u_apb_regs._1242_", "u_apb_regs._1243_",
          "u_apb_regs._1244_", "u_apb_regs._1245_", "u_apb_regs._1246_", "u_apb_regs._1247_", "u_apb_regs._1248_", "u_apb_regs._1249_",
          "u_apb_regs._1250_", "u_apb_regs._1251_", "u_apb_regs._1252_",
]
reason = "ECO 1 adds the lock flip-flop, a new sink of the pclk tree, and replaces the fan-in cones of apb_pslverr and apb_prdata[0]: the 21 gates listed are the old cones' gates that read nothing else and are removed"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit ships no simulation model of this SRAM.
[[macro]]
name  = "fakeram7_64x256"
model = ["build/eco1/src/tb/models/fakeram7_64x256.v"]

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

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# Estimate before the run, from the patched module synthesized alone: the
# cones of apb_pslverr, apb_prdata[0] and locked take 46 gates and the new
# flip-flop, and 20 of the 40 gates that they replace read nothing else. The
# goals allow for twice that. Each new gate drives one new net and reads two
# or three nets of the base, and the scan link and clock leaf of the new
# flip-flop are routed again.
#
# The routed ECO (run eco1_route_01) meets the goals on cells and misses the
# one on rerouted nets: 232 against at most 220, since detailed routing's
# repairs reroute 123 nets of the base beside the ECO's 109. The goal stands
# as set, and the miss is listed in signoff/pending.
[[goal]]
figure = "cells_added"
max    = 110

[[goal]]
figure = "cells_removed"
max    = 90

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 220
