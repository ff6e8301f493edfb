# deliberate test bug: the buffer at the root of the clock trunk becomes a weak RVT buffer, which drives the trunk's spine to the hub
/^ *- clock_trunk_root /s/ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* / BUFx4_ASAP7_75t_R /
