/entry_last\[[01]\] <= 1'b0;/d
