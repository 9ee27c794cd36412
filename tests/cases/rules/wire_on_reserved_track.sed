# expect: by the track at 1008.630 um
# a 50 um Metal5 piece of the core reset net along the reserved track at 1008.63 um
/^NETS /,/^END NETS/{
/^    - rst_n ( PIN rst_n )/,/;$/{
/+ ROUTED /a\      NEW Metal5 ( 1000080 1008630 ) ( 1050000 1008630 )
}
}
