# Musala-GEMV top, memory BIST mode

# A BIST pass runs at core speed with the test controls low, so the top is timed as in functional use.
# The partitions hold their own BIST select in their mbist views, because their abstracts hide the register.
source constraints/gemv_top_func.sdc
