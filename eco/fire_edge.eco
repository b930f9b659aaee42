# ============================================================================
# fire_edge.eco  Spare connections for the beam_fire rising edge
# ============================================================================

# connect INSTANCE PIN NET   A pin leaves its tie or old net for NET, which
# is created when it is new. Every cell is a spare of cluster spare_03 in the
# west block, beside the sequencer, except the register whose input moves.

# fire_prev, the pin one cycle before fire_q
connect spare_03_flop_0                     D        u_sequencer/fire_q       # fire_prev <= fire_q
connect spare_03_flop_0                     RESET_B  net652                   # rst_n, a leaf of core_reset_n
connect spare_03_flop_0                     Q        u_sequencer/fire_prev    # fire_prev

# Rising edge
connect spare_03_inv_0                      A        u_sequencer/fire_q       # fire_q
connect spare_03_inv_0                      Y        u_sequencer/fire_q_n     # ~fire_q
connect spare_03_nor2_0                     A        u_sequencer/fire_q_n     # ~fire_q
connect spare_03_nor2_0                     B        u_sequencer/fire_prev    # fire_prev
connect spare_03_nor2_0                     Y        u_sequencer/fire_rise    # fire_q & ~fire_prev

# The fire register takes the edge in place of fire_q
connect u_sequencer/fire_delayed$_DFF_PN0_  D        u_sequencer/fire_rise    # fire_delayed <= fire_q & ~fire_prev
