# check: gds
# expect: egress_data[0]: no Metal2 pin shape
# one output pin of the abstract moved to where the GDS has none
/^  PIN egress_data\[0\]$/,/^  END egress_data\[0\]$/s/^\( *RECT  *\)[0-9.]* \([0-9.]*\) [0-9.]* /\110.1 \2 10.3 /
