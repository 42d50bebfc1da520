# settings of the layout stages that only laypnr takes, sourced by flow/setup.tcl

# laypnr's hold repair also pads ends that meet the margin narrowly, with
# about 5 ps more than asked on estimated wires, which on the base layout of
# release 1.2 put 1,206 delay cells behind 9 failing ends at global route.
# OpenROAD's repair_timing mends only the ends under the margin, and so does
# laypnr with this option.
set hold_repair_options {-hold_missed_only}
