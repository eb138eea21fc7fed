# The clock enters on the scan enable, which reaches no clock pin.
create_clock -name core_clk -period 833 [get_ports scan_en]
