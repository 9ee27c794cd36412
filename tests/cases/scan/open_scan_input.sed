# expect: chain 3: 2063 flops, first mismatch
# the scan input of the flop at position 1000 of chain 3 left open
s/\.SCD\(\\u_core\.g_input\[3\]\.u_store\.class_count\[2\] \)/.SCD()/
