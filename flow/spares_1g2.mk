# RELEASE 1.3: SPARE CELLS IN RELEASE 1.2
# The grade's period and repair settings stand. The spares go into release 1.2's routed database, taking
# their mix and grid from the table.
include flow/grade_1g2.mk
export SPARE_TABLE := flow/spares.txt
export SPARE_START := build/g1g2/flow/results/asap7/ifs/base/6_final.odb
