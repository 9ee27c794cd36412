# expect: chain 5: 2125 flops, first mismatch
# chains 2 and 5 swap their tails at position 1000; both keep their length
s/\.SCD\(\\u_core\.g_input\[2\]\.u_stop\.order_blocked\[5\] \)/.SCD(crossed_from_5)/
s/\.SCD\(\\u_core\.g_input\[6\]\.u_store\.g_entry\[0\]\.bitmap\[5\] \)/.SCD(\\u_core.g_input[2].u_stop.order_blocked[5] )/
s/\.SCD\(crossed_from_5\)/.SCD(\\u_core.g_input[6].u_store.g_entry[0].bitmap[5] )/
