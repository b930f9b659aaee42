# ============================================================================
# xtc_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/xtc_top.limits.toml"
design  = "designs/xtc_top.json"

[files]
synth = "build/xtc_top/synth.v"
odb   = "build/xtc_top/eco.odb"
gds   = "build/xtc_top/final.gds"

# The bench's own model flags port collisions and empty-mask writes, and can
# hold one bit stuck for the BIST run.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_model.v"]

# The partition's views as make puts them for the run: routed for a full
# run, the placed abstract for the early run (Makefile, top_views).
[[macro]]
name = "xtc_group"
lef  = "build/xtc_group/signoff_views/xtc_group.lef"
gds  = "build/xtc_group/final.gds"
lib  = { slow = "build/xtc_group/signoff_views/xtc_group_slow.lib", typical = "build/xtc_group/signoff_views/xtc_group_typ.lib", fast = "build/xtc_group/signoff_views/xtc_group_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/xtc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_top.sdc"]

# ---------------------------------------------------------------- shift mode ports
# The functional ports keep their budgets while the chains shift.
[[timing.port]]
name     = "adc_*"
modes    = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name      = "cor_*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name     = "beam_*"
modes    = ["shift"]
input_ns = [0.0, 4.1]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after global placement"
