# RELEASE 1.4: THE SINGLE-FILTER SEARCH ON RELEASE 1.3'S SPARES
# Release 1.3's settings stand: the grade's period, repair settings and the spare table. The ECO starts from
# release 1.3's routed database and takes its spare mapping from one table.
include flow/spares_1g2.mk
export ECO2_START := build/spares/flow/results/asap7/ifs/base/6_final.odb
export ECO2_TABLE := flow/eco2_map.txt
