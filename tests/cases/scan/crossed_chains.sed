# expect: chain 5: 2124 flops, first mismatch
# chains 2 and 5 swap their tails at position 1000; both keep their length
s/\.SCD\(\\u_core\.g_input\[0\]\.u_stop\.booked_outputs\[7\] \)/.SCD(crossed_from_5)/
s/\.SCD\(\\u_core\.g_input\[5\]\.u_store\.g_entry\[13\]\.bitmap\[2\] \)/.SCD(\\u_core.g_input[0].u_stop.booked_outputs[7] )/
s/\.SCD\(crossed_from_5\)/.SCD(\\u_core.g_input[5].u_store.g_entry[13].bitmap[2] )/
