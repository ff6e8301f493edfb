# deliberate test bug: the M7 spine of the clock trunk from the root buffer to the hub is moved to M3
/^ *- clock_trunk_root_out /,/;$/s/NEW M7 (/NEW M3 (/
