/^sdc\tset_\(in\|out\)put_delay\t0\.416500\t.*-max.*ports:scan_\(in\|out\)\[0\]$/s/0\.416500/0.416000/
