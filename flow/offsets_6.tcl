# six-offset derivative: floorplan settings, read by setup.tcl

# outline, in rows and sites of the core
# Fixed from the first synthesis and placement of the frozen RTL at six
# offsets: a 3:2 core at 52 % of the scan-inserted cell area plus the twelve
# macros, with the block's 2.16 um margin to the die.
set derivative_outline {655 4913}

# plan, west to east
# Banks 6 and 7 are left out, so both bank columns face field A and the lane
# sums stand there whole. The 352 lane-sum wires cross the middle bank column
# to the accumulators in field B.
set derivative_plan {
    {column front_macros  MY {u_grad_row0 u_grad_row1 u_label_row}}
    {zone   front_end     {u_stream_in. u_gradient. u_pairs. u_reset.}}
    {column west_banks    MY {u_weight0 u_weight1 u_weight2}}
    {zone   field_a       {u_config. u_lane_sum.}}
    {column middle_banks  R0 {u_weight3 u_weight4 u_weight5}}
    {zone   field_b       {u_accumulate.}}
    {column partials      R0 {u_partial0 u_partial1}}
    {zone   window        {u_window. u_stream_out.}}
    {column score_line    R0 {u_score_line}}
}

# rows under the partial-score column
# The stacked pair takes 168 um of the shorter core and leaves one strip of
# rows below it, 7.0 um at the smallest die that the limits allow. The strip
# runs the full core width, so it holds taps and carries M1 to M4 wires between
# field B and the window zone, and no south pin stands under the column.
set derivative_least_below {partials 7.0}
set derivative_south_clear partials

# link above the strip
# The link crosses the partial-score column on M6 over its macros. Its pins and
# stage 1 therefore stand above the keep-out under the column's lowest macro.
# With the pins from the core's bottom up, 39 stage-2 flops and 706 link wires
# took the strip.
set derivative_link_floor u_partial1

# strip kept for wires
# With the link raised, 18 inverters of the link's stage-1 outputs still took
# the strip, because its rows are the only ones under the column, and 393 link
# wires ran there to reach them. A placement blockage keeps the strip to its
# taps until the route stage fills it.
set derivative_strip_blockage partials

# setup kept in hand by hold repair
# On the layout with the link raised, the ECO stage's functional hold repair
# put an 88.7 ps delay cell (HB3xp67) at the end of the carry chain into
# u_accumulate.total[254] and left 17.6 ps of setup at SS against the release
# margin of 30 ps. Hold cells therefore stay off paths with less setup slack
# than 38 ps, the margin that the 1.1 GHz grade keeps for the same reason.
set hold_setup_margin 38

# SRAM pin buffers
# With BUFx8 in front of the macro pins, u_weight3's pair at its fastest left
# the macro clock 69.7 ps ahead of its launching registers on the extracted
# wires (r33). A BUFx12f there lets the ECO stage size the pin buffer from
# BUFx4f to BUFx12f without routing the feed's wire again, and the trial
# layout then held every macro within 74.5 to 82.5 ps.
set sram_pin_buffer BUFx12f
