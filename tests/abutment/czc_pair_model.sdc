# Two abutted czc copies on their Liberty models, read after the pair
# constraints (ps, fF)

# Variation
# The late and early models were written from cell libraries that carry the
# block's own derates, so the copies are not derated a second time here.
set_timing_derate -early 1.0 -cell_delay [get_cells {west east}]
set_timing_derate -late 1.0 -cell_delay [get_cells {west east}]
