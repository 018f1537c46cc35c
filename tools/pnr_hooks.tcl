# TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set cts_options {-max_skew 40}

# REPAIR
# Hold repair pads no end that already meets its margin, and an ECO changes only the cells of
# failing paths, so that few nets are routed again.
set hold_options {-hold_missed_only}
set eco_setup_options {-few_cells}
