# check: lef
# expect: Metal5: 1 shapes nearer than
# a Metal5 obstruction on the reserved track at 1008.63 um
/^  OBS$/a\    LAYER Metal5 ;\n     RECT  100 1008.53 200 1008.73 ;
