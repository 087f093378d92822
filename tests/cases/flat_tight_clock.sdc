# The top's functional constraints with clk at 300 ps, so flat timing must miss setup.
source constraints/esp_top_func.sdc
create_clock -name clk -period 300 [get_ports clk]
