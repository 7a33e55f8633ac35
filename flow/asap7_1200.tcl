# SETTINGS OF THE 1.2 GHZ GRADE (prml_asap7_1200, release 1.2.2)
# Read by every stage after the kit's settings when the flow runs with VARIANT=1200. The grade times the core
# clock at 833 ps (constraints/asap7_1200_func.sdc) and has a power grid of its own (flow/asap7_1200_pdn.tcl).

# GLOBAL PLACEMENT
# Timing-driven placement times the functional mode (flow/4_1_global.tcl), as on the low-power IHP level.
set place_functional_timing 1

# CLOCK TREE
# The kit's tree. Hold is repaired in functional mode first and then on the shift paths (flow/5_cts.tcl).
set tree_scan_hold 1

# ROUTING
# Hold repair on global routes keeps the ECO stage's setup margin on the paths it lengthens (flow/6_route.tcl).
set route_hold_setup_margin 10

# ECO ON THE EXTRACTION
# Loads on a failing path move ahead of a hold buffer that they share with other loads, and the hold repair then
# delays only the branches that need it (flow/backend.tcl, bypass_hold_buffers). In run a1200-13 a hold buffer
# (HB4xp67, 93 ps) on the m_axis_tready trunk, placed there for u_stream_out.slot[2].above_reg, cost the
# m_axis_tdata registers setup (-3.6 ps at sign-off).
set eco_hold_bypass 1
