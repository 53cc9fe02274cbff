# An SPI slave whose read request toggles on the command byte's last edge of a write frame too, and
# on every edge of a read frame after its first: TIME is then sampled again on each edge, and the
# value a read returns is taken about 7 spi_sclk periods after the command byte ends. The bench's
# time_load run must fail on it.
s/if (command_edge \& read_frame) begin/if (command_edge | read_frame) begin/
