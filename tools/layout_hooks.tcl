# options of the router that stock OpenROAD lacks; the layout scripts take them from these
# variables and run without them elsewhere

# scan_en is under case analysis in the functional constraints, and repair leaves such a net
# with all its loads unless told otherwise
set scan_enable_repair_options {-case_ports}

# the tree builder spends skew on timing unless a bound is given
set clock_tree_options {-max_skew 0.25}

# The repair weighs each step's area against the slack it gains. At 126.5 MHz the top's repair
# stopped with 176% of its cell area still free (RSZ-9933), so area is priced lower there.
set repair_cost_options {-area_per_period 20}
