# ============================================================================
# xtc_top_eco1.toml  Sign-off configuration of top revision 1.2
# ============================================================================

include = "signoff/xtc_top.limits.toml"
design  = "designs/xtc_top_eco1.json"

# The patched RTL resynthesised, and the routed release 1.1 top with the
# spares connected
[files]
synth = "build/eco1/synth.v"
odb   = "build/eco1/eco.odb"
gds   = "build/eco1/final.gds"

# Every base layer of release 1.1 stays, so the revision re-cuts metal and
# via masks only. The wiring of every other net stays as released.
[frozen]
start  = "build/xtc_top/eco.odb"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
    "u_sequencer.fire_q",      # gains the spare flop's D and the spare inverter
    "u_sequencer.fire_prev",   # new, the spare flop's output
    "u_sequencer.fire_q_n",    # new, the spare inverter's output
    "u_sequencer.fire_rise",   # new, the spare NOR2's output into fire_delayed
    "net652",                  # core reset leaf that gains the spare flop's reset
    "spare_03_high_0",         # tie that loses the spare flop's reset
    "spare_03_low_0",          # tie that loses the inverter's and the NOR2's inputs
    "spare_03_low_1",          # tie that loses the spare flop's D
    "u_bist._071_",            # moved by the detailed router
]
reason = "the nets of the fire edge patch, each rerouted after its pins changed, and u_bist._071_, whose 1.9 um Metal2 jog beside the new fire_q wire the detailed router moved to Metal3 to clear a spacing conflict"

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

# The tester drives both resets on the shift clock, as it does the scan pins.
[[timing.port]]
name     = "rst_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

# ---------------------------------------------------------------- func mode scan ports
# Outside shift the chains are timed at the func period with 0.75 ns at
# each port, as the flow repairs them.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]

# ---------------------------------------------------------------- scan
# The flow hooks each partition's chain 0 behind the south band's flops, so
# that pin no longer sits on the port. The partition ignores it in func.
[[inserted]]
hold   = { scan_en = 0, "u_group*/scan_in[0]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after global placement, and a partition reads its chain input only while scan_en is 1"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register uses write data above bit 11, so the Interface, section 4.2, has those bits ignored on write"

# ---------------------------------------------------------------- crossings
# Register port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_port.host_request", "u_register_decoder.core_acknowledge", "u_register_decoder.core_busy"]
modes  = ["func"]
reason = "four-phase request and acknowledge of the register port between clk_reg and clk_core, each level through a two-flop synchronizer of the receiving clock"

# Core ready
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_decoder.core_ready"]
modes  = ["func"]
reason = "the core-ready flag is a level that falls in a core reset and rises 16 cycles after the request is seen low, taken into clk_reg through a two-flop synchronizer"

# Held request fields
[[crossing]]
scheme = "qualified"
from   = ["u_host_port.host_we", "u_host_port.host_addr", "u_host_port.host_wdata"]
modes  = ["func"]
reason = "the front end holds the fields from before host_request rises until the acknowledge falls, and the decoder samples them through a clock gate opened by the synchronized request"

# Held result
[[crossing]]
scheme = "qualified"
from   = ["u_register_decoder.core_result"]
modes  = ["func"]
reason = "the core holds the result from before core_acknowledge rises until the request falls, and the front end samples it on the synchronized acknowledge or ready flag"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_test_control.u_core_reset_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous core reset, taken through a two-flop synchronizer on clk_core. Shift bypasses the synchronizer and times the pin on the shift clock"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_test_control.u_reg_reset_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous register port reset, taken through a two-flop synchronizer on clk_reg. Shift bypasses the synchronizer and times the pin on the shift clock"

# ---------------------------------------------------------------- power
# The power virus is the workload's window in which every macro reads and
# writes every cycle, which the bench prints and checks.
[power]
from_ns = "sram_window_from_ns"
to_ns   = "sram_window_to_ns"
