# expect:   clk: Metal2
# a 50 um Metal2 piece on the clock port's net, far from any of its pins
/^NETS /,/^END NETS/{
/^    - clk ( PIN clk )/,/;$/{
/+ ROUTED /a\      NEW Metal2 ( 1000080 1000020 ) ( 1050000 1000020 )
}
}
