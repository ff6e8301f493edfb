# release 1.2.1
# The 1.2 GHz grade's constraints, with the core scan ports' functional budget at the exact half of
# 833 ps.
set core_function_period 833
set core_function_half [expr {$core_function_period / 2.0}]
source [file join [file dirname [info script]] lovat_rwl.sdc]
