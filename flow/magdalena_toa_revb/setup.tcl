source flow/magdalena_toa/setup.tcl

# revision B shares the base's netlist, constraints and top cell, which the
# flow finds by the design's name
set base_design magdalena_toa
set design $base_design

# floorplan
set target_utilization 0.55
# the core height stays the base's, since the macros and the west and north
# pins are frozen, so only the width follows the higher utilization and the
# aspect drops from the base's 1.7 to what that width gives
# (die 1.584, core 1.603 for the frozen netlist); the targets check holds
# both within 0.03 of this figure
set aspect_ratio 1.59
# the outline that 55% gives for the frozen netlist (run 19), which the
# floorplan check holds the core to, as it holds the base's to the outline
# frozen at RTL freeze
set frozen_core_um {214.704 133.920}
# the revision B edge is the core's own east edge
set revision_b_fraction 1.0

# instances that the ECO may add, as a share of the base's instances without fillers
set added_instance_share 0.03
