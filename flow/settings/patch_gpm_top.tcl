# Top settings of the post-route patch stage
# Each edit is a rule on the repaired, routed layout; the stage lists what each rule found.

# Rail reach: where a register-file halo cuts the rows, the rails between the halo and
# the core's last M5 strap are fed from that strap alone. Clock-tree cells draw the
# largest currents of the core, so none may stand farther from that strap than half the
# strap pitch (2.7 um), the farthest that a rail fed from both sides carries a cell.
# On run sig-12's layout, clock buffers at the halo ends of these rails, 4 um from the
# strap, read 2.19% of VDD drop (clkbuf_macro_27) and 2.25% of VSS drop
# (clkbuf_macro_22), against 2.0%.
set patch_rail_reach 2.7
# Rounds of legalizing, each aiming the cells left beyond reach 1 um farther from the halo
set patch_move_rounds 4

# Port nets: a net of a port above the upper partitions that runs farther than this on
# layers below the top layer pair (M6 and M7) is routed again on those two layers, with
# stacked vias down to its pins. These ports reach the spine over the partitions, on M7;
# on run sig-12's layout scan_in[10] instead took 109 um of M5 down the channel between
# two partitions, and its buffer's input read 328.4 ps of slew at SS against 320.
set patch_port_lower_length 50.0
set patch_port_layers M6-M7

# Registers on long branch nets: each register whose clock net also drives clock buffers,
# and whose pins span more than patch_branch_span um (half perimeter), is fed through a
# buffer of its own, placed beside it. A leaf of the tree spans at most the tree builder's
# cluster diameter (cts_macro_cluster_diameter, 50 um), so a register on a wider net sees
# the slew of a branch. On run sig-12's layout the tree hung u_rst_sync.u_sync.q_reg on the
# net of wire13032, which feeds six leaf buffers over 75 um, and its clock pin read 99.7 ps
# of slew at TT against 60. A leaf buffer's net would delay its clock by 29 ps at FF, where
# its D and SI inputs had 32.9 and 27.7 ps of hold slack, so its own small buffer (some
# 10 ps) takes it instead.
set patch_branch_span 50.0
set patch_sink_buffer BUFx2_ASAP7_75t_L
