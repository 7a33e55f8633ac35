# SETTINGS OF RELEASE 1.3 ON ASAP7 AT 1.0625 GHZ (prml_asap7_1062)
# Read by every stage after the kit's settings when the flow runs with VARIANT=1062. The level times the core clock
# at 941 ps (constraints/asap7_func.sdc) on the kit's power grid.

# GLOBAL PLACEMENT
# Timing-driven placement times the functional mode (flow/4_1_global.tcl), as on the 1.2 GHz level.
set place_functional_timing 1

# CLOCK TREE
# The kit's tree. Hold is repaired in functional mode first and then on the shift paths (flow/5_cts.tcl).
set tree_scan_hold 1
