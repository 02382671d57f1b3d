# stcpm_chip: flat chip, signed off at one level
include = "signoff/stcpm_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/stcpm_chip/final.odb"
gds = "build/stcpm_chip/final.gds"

[[mode]]
name = "func"
sdc = ["flow/stcpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/stcpm_shift.sdc"]

# I/O cells' timing views beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock source to another, placed by the scan stitching"

[[crossing]]
scheme = "reset"
from = ["rst_n", "adc_rst_n", "host_rst_n"]
modes = ["func"]
reason = "each reset pad is released through stcpm_rst_sync in every domain it clears"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers pass rst_n straight to every asynchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cap.u_adc.capture_on", "u_core.u_cap.u_fifo.overflow_toggle", "u_core.u_cap.u_fifo.rd_gray", "u_core.u_cap.u_fifo.wr_gray", "u_core.u_ctl.u_fifo.ovf_toggle_q", "u_core.u_ctl.u_fifo.rd_gray_q", "u_core.u_ctl.u_fifo.wr_gray_q", "u_core.u_ctl.u_regs.rx_state"]
reason = "Gray pointers of both FIFOs, the ADC capture state and overflow toggle, the host overflow toggle and the host-side receive state, each into a two-flop stcpm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cap.u_fifo.g_entry[*].word"]
to = ["u_core.u_cap.u_fifo.live_data"]
reason = "ADC FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctl.u_fifo.storage"]
to = ["u_core.u_ctl.u_fifo.head"]
reason = "host FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctl.u_fifo.ovf_ptr", "u_core.u_ctl.u_fifo.ovf_command", "u_core.u_ctl.u_fifo.ovf_written"]
reason = "host overflow record, held in the host domain and taken by the parser on the synchronized overflow toggle"

[[timing.macro_pin]]
name = ["u_pad_out_d0/pad", "u_pad_out_d1/pad", "u_pad_out_d2/pad", "u_pad_out_d3/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad"]
reason = "the 10 pF board load lies beyond the output pad's Liberty limit and within its tables"

[power]
workload = "test=workload"

# The extra rule sets take about four hours on this die (3 h 57 min on
# build/p10c, no marker), so the full run checks the main rules and density,
# as a release does above 10,000 cells.
[decks]
extra_rules = false
