s/^create_clock -name core_clk -period 709 /create_clock -name core_clk -period 1418 /
