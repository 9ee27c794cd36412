# expect: not the frozen
# a die one site wider than the frozen outline
s/^DIEAREA ( 0 0 ) ( 2842560 1893780 )/DIEAREA ( 0 0 ) ( 2843040 1893780 )/
