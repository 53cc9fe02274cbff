include = "signoff/aubisque.limits.toml"
design = "design.json"
patience = 4

# The layout signed off: "eco6", the sixth round of the timing ECO on the routed database. The
# base layout ("base") and the earlier rounds ("eco" to "eco5") are judged with -D layout=NAME. All
# seven come from the same synthesized netlist.
[vars]
layout = "eco6"

[files]
synth = "build/flow/results/ihp-sg13g2/aubisque/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/aubisque/$layout/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/aubisque/$layout/6_final.gds"

# The kit's extra rules are left out, as a release of over 10,000 cells does. On P15's filled GDS
# (3030 um die) five of their six parts found nothing in 20 to 60 minutes each, and the sixth, the
# flat front-end rules, had printed no rule after 2 h 41 min and was stopped.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/aubisque.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/constraints/aubisque.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["head0_start", "head0_abort", "head1_start", "head1_abort",
        "head0_fb_x", "head0_fb_y", "head1_fb_x", "head1_fb_y", "spi_cs_n"]
reason = "Asynchronous pins, each sampled by a two-flop synchronizer in the clk domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.write_toggle", "u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.confirm_toggle",
        "u_core.u_reg_file.read_ack", "u_core.u_seg_fifo.write_gray", "u_core.u_seg_fifo.read_gray",
        "u_core.u_seg_fifo.write_binary[3]", "u_core.u_seg_fifo.read_binary[3]",
        "u_core.u_seg_receiver.drop_toggle", "u_core.u_seg_receiver.u_reset_request_sync.q",
        "u_core.u_seg_writer.reset_request"]
reason = "Toggle handshakes and Gray-coded FIFO pointers, each bit through a two-flop synchronizer. The pointers' top bits are the binary counts' top bits, which synthesis merges."

[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["rst_n"]
reason = "In scan mode the reset bypass takes every register's reset straight from rst_n, which the tester holds high while it shifts and captures."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "rst_n asserts at once and is released through a reset synchronizer in the clk and in the seg_clk domain."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.address", "u_core.u_spi_slave.write_data", "u_core.u_spi_slave.write_msb"]
reason = "The SPI frame's address and data hold still from the frame's toggle until its acknowledgement, and the clk domain takes them only after the toggle's synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.read_data"]
reason = "Read data holds from the read acknowledgement on, and the SPI shift register loads it only after that acknowledgement's synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_seg_fifo.g_word[*].word"]
reason = "FIFO words are written before the Gray write pointer moves, and the clk domain reads a word only after the pointer's synchronizer."

[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset_sync.stage2", "u_core.u_reg_file.spi_ready", "u_core.u_reg_file.spi_release"]
reason = "The SPI registers' asynchronous reset. The clk domain asserts it with the core reset and releases it only while spi_cs_n has been seen high, when spi_sclk is idle."

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lock-up latches where a scan chain passes between clock branches."

# INSERTED TEST LOGIC
[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "Scan flops, chains, lock-up latches and the scan-out multiplexers are added by the flow after synthesis. Their scan enables and selects hang on the scan gate (scan_en and test_mode), so test_mode low holds them idle whatever scan_en does."

# BOARD LOADS
[[timing.offset]]
name = ["u_core.u_reg_file.irq$_DFF_PN0_", "u_core.u_head0.busy$_DFFE_PN0P_", "u_core.u_head1.busy$_DFFE_PN0P_"]
reason = "irq and the busy pins are bounded to one clk period from the clock edge, and their pads take 4.9 to 5.4 ns into the 10 pF board load at the slow corner, so their flops are clocked 1.3 ns ahead of the register mean."

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_head0_gate/pad", "u_pad_head0_busy/pad",
        "u_pad_head1_gate/pad", "u_pad_head1_busy/pad",
        "g_head0_fine[0].u_pad/pad", "g_head0_fine[1].u_pad/pad", "g_head0_fine[2].u_pad/pad",
        "g_head0_fine[3].u_pad/pad", "g_head0_fine[4].u_pad/pad", "g_head0_fine[5].u_pad/pad",
        "g_head1_fine[0].u_pad/pad", "g_head1_fine[1].u_pad/pad", "g_head1_fine[2].u_pad/pad",
        "g_head1_fine[3].u_pad/pad", "g_head1_fine[4].u_pad/pad", "g_head1_fine[5].u_pad/pad"]
reason = "The interface's 10 pF board load on every output is above the output pads' own capacitance limit of 2.1 pF at the slow corner, but inside their delay tables, which reach 15 pF."
