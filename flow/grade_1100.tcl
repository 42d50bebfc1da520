# 1.1 GHz speed grade: repair settings, read by setup.tcl

# setup kept in hand by hold repair
# In the first layout of the grade, hold repair at the ECO stage took the worst
# setup slack at SS from +21.5 to +1.8 ps, so hold cells stay off paths with
# less setup slack than the margin. At 20 ps, two delay cells on one
# configuration path (one for an AXI4-Lite input, one for a scan hop sharing
# its net) left +31.2 ps at SS, under release 1.3's +37.9 ps, so the margin
# is that figure.
set hold_setup_margin 38

# slew kept in hand by electrical repair on the global routes
# The final routes of that layout raised one staging-data net to 324 ps
# against the libraries' 320 ps, so repair kept 10 % of the limit until the
# flow's own aim of 290 ps came in for every grade. Both together left
# 23 tracks of overflow on a trial layout, so the grade takes the aim alone.
set slew_margin_route ""

# setup margins at the tree and on the global routes
# Routing and the ECO stage took 26 ps after the tree there, so setup is
# repaired to 30 ps at the tree and to 15 ps on the global routes.
set setup_margin_cts 30
set setup_margin_route 15

# setup kept by the threshold recovery of the last check
# Setup at SS must stay at release 1.3's +37.9 ps at sign-off, which reads
# within 0.3 ps of the flow, so SLVT cells go back to LVT only where 39 ps stay.
set vt_recovery_margin 39

# clusters of the clock tree at most 60 um across
# The side sums' gated tree spans the core. Unbounded, two of its leaves hung
# 121 and 76 um from their level-2 buffer and arrived 16 ps after the mean,
# and the spread at SS was 42.1 ps on the final wires; bounded, 30.1 ps. On
# the base the same bound gave the builder another tree with 6 ps more spread
# and 12 ps more latency, so the base keeps the size bound alone.
set cluster_diameter 60
