# Core clock at half the specification's period, so setup must fail
create_clock -name core_clk -period 444.5 [get_ports core_clk]
