# ROWS
# Row pieces narrower than 12 um, such as those between a strip's end and the
# core edge, go. The grid would otherwise add short supply straps to reach
# them, which the mirrored copy does not have.
cut_rows -row_min_width 12
