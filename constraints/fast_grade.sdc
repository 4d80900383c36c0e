# CORE CLOCK

# The functional core period of the 1.25 GHz grade. It also bounds the
# fabric-to-core crossings and the core reset in every mode.
set core_period 800
set fabric_period 2000

# STREAM BUDGETS

# 40% and 50% of the core period, the shares of the base grade
set est_budget 320
set res_budget 400
