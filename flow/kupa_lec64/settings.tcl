# kupa_lec64 flow settings

# Take Kupa-LEC's die, pad ring, grid and routing settings
# The pads keep Kupa-LEC's sides, order and bond order, so that lead n carries the same signal on both parts, and
# the die follows the partition's side by the same rule.
source flow/kupa_lec/settings.tcl

# Design
set design(top) kupa_lec64

# Lead frame
# The 56-lead QFN of 7 x 7 mm body at 0.4 mm pitch has its lead tips 3.1 mm from the centre. Runs of signal pads
# are held within 42 degrees of their leads, 3 degrees inside the bond limit, which leaves room for the package
# house's own drawing of the frame.
set pads(lead_pitch) 400.0
set pads(lead_tip) 3100.0
set pads(bond_angle) 42.0
