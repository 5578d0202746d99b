# Partition post-route repair, final and GDS settings

# Post-route repair
# Late paths are swapped to SLVT until they have this much slack.
set eco_setup_margin 5
set eco_swap_passes 20

# Early paths are swapped to a slower flavor until they have this much hold slack.
set eco_hold_margin 6

# Final
# Each threshold flavor takes fillers of its own implant.
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set spef_corners {slow fast typ}
set final_report_corners {slow fast}

# These modes are timed with scan_en free, because OpenSTA stops the clock at an
# ICG whose SE is held high.
set scan_en_free_modes {shift}
set final_report_modes {func bist shift capture}

# GDS
# The fakeram views come without layout, so their cells stay empty in the stream.
set gds_allow_empty {fakeram7_.*}
