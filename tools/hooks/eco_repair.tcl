# Sourced by the engine's ECO. The router's setup repair otherwise sizes every
# cell of the block together, which at the first trial resized 14,534 cells of
# a frozen layout. Here only failing paths are changed, a few cells at a time,
# and no cell moves.
repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only
