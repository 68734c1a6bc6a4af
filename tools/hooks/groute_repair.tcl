# Setup repair options of the router on global routes

# Change only the cells of failing paths
lappend setup_repair_options -few_cells
