# ============================================================================
# acl_slice.toml  Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/acl_slice.limits.toml"
design  = "designs/acl_slice.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/acl_slice/results/asap7/acl_slice/base/1_2_yosys.v"
odb   = "$flow/acl_slice/results/asap7/acl_slice/base/6_final.odb"
gds   = "$flow/acl_slice/results/asap7/acl_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit ships no simulation model of this SRAM.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/acl_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acl_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port meets a spine register of the engine, which takes 600 ps of
# the cycle for its clock-to-output, the spine wire and the skew between the
# levels (specification, section 8).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
