# Musala-GEMV top, memory BIST mode

# A BIST pass runs at core speed with the test controls low, so the top is timed as in functional use.
# The BIST select registers sit inside the partitions, whose abstracts hide them, so their case analysis belongs to the partition's own mbist mode.
source constraints/gemv_top_func.sdc
