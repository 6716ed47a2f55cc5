# outline terms of the 128-carrier derivative (two MACs a lane); the terms
# are those of the 96-carrier product's outline, in flow/stirc/outline.mk
export LANE_GROWTH = 1.045
export STIRC_CHANNEL_UM = 20
export STIRC_COLUMNS_UM = 390
export STIRC_STRIP_UM = 160
export STIRC_ASPECT = 1.6
