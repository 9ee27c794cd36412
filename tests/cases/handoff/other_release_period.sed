# check: sdc
# expect: ns, not the design description's
# the constraints of the other core clock: 8.573 ns handed off for the 136.08 MHz grade, 7.349 ns for the others
s/^create_clock -name clk -period 7\.349 /create_clock -name clk -period 8.573 /
t
s/^create_clock -name clk -period 8\.573 /create_clock -name clk -period 7.349 /
