# ============================================================================
# insertion_clock_slew.sdc
# Clock-slew fault: a clock-path limit no tree meets
# ============================================================================

# Appended to a copy of a mode's constraints. A 20 ps limit on clock paths is
# below any buffer's output slew, so check-insertion must fail on every corner.
set_max_transition -clock_path 0.020 [all_clocks]
