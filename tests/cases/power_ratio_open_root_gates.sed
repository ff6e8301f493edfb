# deliberate test bug: the six root-level clock gates are held open, so every unit's clock runs while idle
/u_cg_[a-z_]*\.u_gate /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/
