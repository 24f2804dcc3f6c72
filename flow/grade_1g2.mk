# RELEASE 1.2: THE 1.2 GHZ SPEED GRADE
# Read by the Makefile when a sub-make is given GRADE_SETTINGS: the grade's core clock period in ps, which
# every constraint file takes as IFS_CLK_PERIOD, and what the grade's synthesis and layout set apart from
# releases 1.0 and 1.1. Each setting's reason is in runs/grade-1g2.rst.
export IFS_CLK_PERIOD := 833.3

# PLACEMENT AND REPAIR
# Area is cheap here: the core is 58% full and SLVT is at a third of its cap, so repairs may pay more for
# speed, and run more rounds.
export LAYOUT_AREA_PER_PERIOD := 20
export LAYOUT_EFFORT := high

# FLOORPLAN
# A drop-in for release 1.1: its pins stay where release 1.1 has them.
export FLOORPLAN_PINS_FROM := build/eco/flow/results/asap7/ifs/base/6_final.def
