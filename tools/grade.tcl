# SPEED GRADE
# Sourced after the floorplan when a grade sets LAYOUT_AREA_PER_PERIOD and LAYOUT_EFFORT (tools/tools.mk).
# set_opt_config is kept in the database, so placement, tree, routing and ECO repairs all take the grade's
# price for speed and its effort.
set_opt_config -area_per_period $::env(LAYOUT_AREA_PER_PERIOD) -effort $::env(LAYOUT_EFFORT)
puts "Router: repairs value 1% of the period at $::env(LAYOUT_AREA_PER_PERIOD)% of area, effort $::env(LAYOUT_EFFORT)"
