# Both clocks and no budget: the top's ports are unconstrained, so its hand-off check must fail
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
