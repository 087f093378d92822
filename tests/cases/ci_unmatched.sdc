# The functional constraints and one that names no port, so the CI checks must fail.
source constraints/esp_stage_func.sdc
set_input_delay -clock clk 100 [get_ports fill_in_spare]
