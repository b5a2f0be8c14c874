include = "signoff/hearthstone.limits.toml"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/hearthstone/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hearthstone/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hearthstone/$variant/6_final_sealed.gds"

[power]
mode = "func"
workload = "test=dense +sclk_ns=80"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# CORNERS
# The kit's three corners, with the pad cells' Liberty at the same core supply and temperature.

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORTS

# In the test modes the tester changes scan_en and the functional inputs only while test_clk is paused after
# the group 3 edge, and resumes it at least 10 ns later. The SDC launches them at the group 3 edge.
[[timing.port]]
name = ["scan_en", "evt_valid", "evt_data*", "spi_mosi", "spi_cs_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.0]

# The board's 5 pF is above the output pads' max_capacitance (2.1 pF at the slow corner) but inside their
# delay tables (up to 15 pF), so the pad pins are held to the tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_irq/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the board load of 5 pF exceeds the pad Liberty max_capacitance but lies inside its delay tables"

# CROSSINGS
# Registers are named by their output nets in the flat layout.

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_event_rx/write_gray_q", "u_core/u_event_rx/read_gray_q", "u_core/u_event_rx/loss_gray_q",
        "u_core/u_event_rx/bad_gray_q"]
reason = "Gray-coded FIFO pointers and loss counts, each bit through its own hs_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_event_rx.bad_binary_q[15]", "u_core.u_event_rx.loss_binary_q[15]",
        "u_core.u_event_rx.read_binary_q[4]", "u_core.u_event_rx.write_binary_q[4]"]
reason = "the top bit of a Gray count equals the binary count's, so synthesis takes it from the binary register"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/spi_request", "u_core/spi_error", "u_core/reg_ack", "u_core/error_ack", "u_core.u_regs.control_q[2]"]
reason = "request, acknowledge and error toggles and the held event reset bit, each through hs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_event_rx/fifo_q"]
reason = "FIFO words are copied into the head register only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core/spi_write", "u_core/spi_address", "u_core/spi_wdata", "u_core/reg_rdata"]
reason = "held while the request is open, and taken only after the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core/u_spi/*"]
modes = ["func", "bist"]
reason = "the SPI flops are cleared straight from rst_n, which rises only while spi_cs_n is high and SCLK is stopped"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_sync_evt.stage2_q", "u_core.u_reset_sync_evt.assert_q"]
to = ["u_core.u_reset_sync_clk.*"]
modes = ["func", "bist"]
reason = "the evt_clk domain's reset clears the clk synchronizer's later stages only while rst_n is low. With clk running they hold 0 by then, since clk enters reset at its third edge after rst_n falls (under 25 ns) and evt_clk at its third (at least 40 ns), so the clear changes no flop; with clk stopped it puts the domain in reset before clk returns. rst_n rising releases the clear while every D input behind it is 0"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_reset_sync_clk.*", "u_core.u_reset_sync_evt.stage1_q"]
modes = ["func", "bist"]
reason = "the pad reset reaches each clocked domain's reset synchronizer asynchronously, and each domain enters and leaves reset from the synchronizer's flops at a clock edge. stage1_q also holds itself low until the domain has entered reset, and its D input is 1 whenever its clear can release near an edge while the domain is in reset, or equals its low output otherwise; the clk copy also clears irq and the SPI acknowledges at once, through an AND with stage2_q | assert_q that keeps it low until a synchronized stage rises. The clk synchronizer's later stages and access_enable_q are cleared from rst_n only through the clear above, together with the evt_clk domain's reset, and each D input behind that clear is 0 whenever it asserts with clk running or releases"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the scan flops' resets from the pad"

# INSERTED

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement, and each chain tail is gated by test_mode there"
