# CORE CLOCK

# The functional core period. It also bounds the fabric-to-core crossings and
# the core reset in every mode.
set core_period 889
set fabric_period 2000

# STREAM BUDGETS

# 40% and 50% of the core period
set est_budget 356
set res_budget 445
