# check: lef
# expect: bypass_in south to north: out of order at bypass_in[4]
# bit 3 of the bypass input drawn above bit 4
/^  PIN bypass_in\[3\]$/,/^  END bypass_in\[3\]$/s/^\( *RECT  *[0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/\1 1035.01 \2 1035.21 ;/
