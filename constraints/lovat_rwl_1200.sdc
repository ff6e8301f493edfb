# 1.2 GHz grade
# The core clock runs at 833 ps in the functional modes, and the reset and crossing bounds of the
# shared constraints follow it. Port budgets, the fabric clock, the shift clocks and the grade's
# derates are those of the 1.0 GHz part.
set core_function_period 833
source [file join [file dirname [info script]] lovat_rwl.sdc]
