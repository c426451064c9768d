source $::env(PROJECT_DIR)/flow/common/corners.tcl

# The constraint check of a saved stage, in a session of its own. At the top,
# the clock tree stage's own timer kept a reconnected block clock pin
# unclocked (88 unconstrained block inputs), while a session that reads the
# saved database sees it clocked. The check is therefore made here on what
# the stage saved, and a miss stops the stage as before.
set stage $::env(STAGE)
load_corner_stage $stage
check_constraints
check_supplies
puts "$stage: constraints and supplies checked on the saved database"
