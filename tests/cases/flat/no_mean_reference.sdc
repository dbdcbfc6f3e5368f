# Bad input for flat timing: a clock and a port budget without the
# mean-arrival helper, so the port reference over the top's registers
# cannot be taken. Flat timing with FLAT_REFERENCE=top must stop with
# "flat timing not judged".
create_clock -name clk_core -period 1017.25 [get_ports clk_core]
set_input_delay -clock clk_core 100.0 [get_ports fft_ready]
