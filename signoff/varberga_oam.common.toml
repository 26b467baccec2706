[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan capture runs at the shift clock, all domains on clk
[[timing.clock]]
name = ["ftx_clk", "arx_clk"]
modes = ["capture"]
period_ns = 120.0

[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0

# In scan capture the tester drives and strobes the pins against clk. Shift
# mode times only the chains and the scan pins, whose budget is the locked one.
[[timing.port]]
name = ["rst_n", "frx_data*", "frx_soc", "frx_valid", "atx_data*", "atx_soc", "atx_valid", "atx_ready", "ftx_ready", "arx_ready", "scan_in*", "scan_out*", "mbist_*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The transmit data pins are the xor of a rising and a falling launch register,
# so in capture they settle up to 11.44 ns after the falling edge at 20 ns (slow
# corner, 10 pF). The tester strobes them at 35 ns of the 40 ns cycle.
[[timing.port]]
name = ["ftx_data*", "ftx_soc", "ftx_valid", "arx_data*", "arx_soc", "arx_valid"]
modes = ["capture"]
output_ns = [0.0, 5.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the pad cells' own views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's technology LEF, which the layout's grid vias come from, and the pads
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, asserted at once and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["ftx_ready", "arx_ready", "mbist_start"]
reason = "asynchronous pins, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core.frx_ingress.write_gray", "core.atx_ingress.write_gray"]
reason = "Gray-coded write pointer of the receive staging, through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["core.port_run"]
reason = "port reset from the core, asserted at once and released through the port domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core.frx_ingress.stop_pending", "core.atx_ingress.stop_pending"]
reason = "a receive port's writer held in reset from the core until a started hand-off has ended, asserted at once and released through the port domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core.frx_ingress.port_reset.stage[1]", "core.atx_ingress.port_reset.stage[1]"]
reason = "release of a receive port's reset, returned to the core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core.frx_ingress.rise_arrival", "core.frx_ingress.fall_arrival", "core.atx_ingress.rise_arrival", "core.atx_ingress.fall_arrival"]
reason = "arrival flags of a receive port, each held for a whole port clock period by the edge that captures a byte of an open cell, through two-stage synchronizers; they only hold table writes back, so a sample one cycle off moves a release and no data"

[[crossing]]
scheme = "qualified"
from = ["core.frx_ingress.g_pair[*].first_entry_q", "core.frx_ingress.g_pair[*].second_entry_q", "core.atx_ingress.g_pair[*].first_entry_q", "core.atx_ingress.g_pair[*].second_entry_q"]
reason = "staged bytes, read only once the synchronized write pointer shows them"

# output pads drive the board's 10 pF, beyond their own Liberty limit
[[timing.macro_pin]]
name = ["pad_ftx_*/pad", "pad_arx_*/pad", "pad_atx_ready/pad", "pad_scan_out_*/pad", "pad_mbist_done/pad", "pad_mbist_fail/pad"]
reason = "the board load of 10 pF lies beyond the pad's max_capacitance of 2.6 pF but inside its delay tables (up to 30 pF)"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches where a scan chain passes between clock domains or edges"

# The extra rules of the kit's deck take over an hour on this die; a release
# run leaves them out at this size too.
[decks]
extra_rules = false

# full load: the workload run's window with both directions back to back
[power]
from_ns = "load_from_ns"
to_ns = "load_to_ns"
