# The partition's clock alone: every port path is unconstrained, so the CI checks must fail.
create_clock -name clk -period 1176 [get_ports clk]
