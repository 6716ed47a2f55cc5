# outline terms of the 96-carrier product, read by the lane's and the top's
# outline scripts and by the floorplan check
#
# The lane's core holds its cells at CORE_UTILIZATION once they have grown by
# LANE_GROWTH from synthesis to routing. The top stacks four lanes in one
# column with channels of STIRC_CHANNEL_UM between them, columns of top logic
# beside them of STIRC_COLUMNS_UM in all, and a south strip of STIRC_STRIP_UM,
# at an aspect of STIRC_ASPECT; the lane's outline is chosen to fit.
export LANE_GROWTH = 1.045
export STIRC_CHANNEL_UM = 20
export STIRC_COLUMNS_UM = 390
export STIRC_STRIP_UM = 160
export STIRC_ASPECT = 1.6
