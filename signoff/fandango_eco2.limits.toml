# GOALS, THIRD REVISION
# Counted against the second stepping's final database.

[[goal]]
figure = "changed_cell_share"  # share of the standard cells that the ECO adds, removes, resizes or moves
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.04

[[goal]]
figure = "nets_rerouted_bound"  # nets whose wires differ from the second stepping's; bound derived in the ECO's README
value = "nets_rerouted"
max = 1000
