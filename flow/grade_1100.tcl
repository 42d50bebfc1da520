# 1.1 GHz speed grade: repair settings, read by setup.tcl

# setup kept in hand by hold repair
# In the first layout of the grade, hold repair at the ECO stage took the worst
# setup slack at SS from +21.5 to +1.8 ps, so hold cells now stay off paths
# with less than 20 ps of setup slack.
set hold_setup_margin 20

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
