# expect: chain 5: 2062 flops, first mismatch
# chains 2 and 5 swap their tails at position 1000; both keep their length
s/\.SCD\(\\u_core\.g_input\[3\]\.u_store\.g_entry\[0\]\.link\[4\] \)/.SCD(crossed_from_5)/
s/\.SCD\(\\u_core\.g_input\[6\]\.u_store\.g_entry\[45\]\.link\[2\] \)/.SCD(\\u_core.g_input[3].u_store.g_entry[0].link[4] )/
s/\.SCD\(crossed_from_5\)/.SCD(\\u_core.g_input[6].u_store.g_entry[45].link[2] )/
