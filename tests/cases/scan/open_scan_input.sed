# expect: chain 3: 2125 flops, first mismatch
# the scan input of the flop at position 1000 of chain 3 left open
s/\.SCD\(\\u_core\.g_input\[1\]\.u_stop\.order_blocked\[56\] \)/.SCD()/
