# check: antenna
# expect: cannot trace ingress_valid[0]
# the cell behind one input pin replaced by a master that no LEF holds
/^ingress_valid\[0\]\t/s/\tsg13g2_[a-z0-9_]*\t/\tsg13g2_missing\t/
