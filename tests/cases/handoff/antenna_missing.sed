# check: lef
# expect: axi_rst_n: no ANTENNAGATEAREA
# the gate area of one input left out
/^  PIN axi_rst_n$/,/^  END axi_rst_n$/{/ANTENNAGATEAREA/d}
