# expect: bypass_out: left
# bit 5 of the last bypass stage takes bypass_in directly, as if it had no hold in shift
/u_bypass\.bypass_out\[5\]\$_DFFE_PP_/,/\);/ s/\.D\([^)]*\)/.D(bypass_in[5])/
