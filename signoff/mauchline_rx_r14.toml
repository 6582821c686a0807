include = ["signoff/mauchline_rx.limits.toml", "signoff/mauchline_rx_r14.limits.toml", "signoff/mauchline_rx_r14.removed.toml"]
name = "mauchline_rx_r14-$variant"

# the tree with the nine patches of eco/, as make copies it
design = "build/r14/src/design.json"

# the functional peak, or -D variant=shift -D power_mode=shift for the shift workload
[vars]
variant = "workload"
power_mode = "func"

[files]
synth = "build/r14/synth/mauchline_rx.v"
def = "build/r14/layout/final.def"
gds = "build/r14/layout/mauchline_rx.gds"

# the layout's own views of the kit, with the pad ring's cells
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl",
]

# the kit's standard-cell and pad Liberty of each corner
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# the bench's own SRAM models, which behave as the kit's and can carry a planted fault for the memory test
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/r14/src/tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "build/r14/src/tb/sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/r14/src/tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "build/r14/src/tb/sram_model.sv"]

[power]
workload = "test=$variant +fast_ring_ns=100"
mode = "$power_mode"
# the power runs keep the ring at its true period throughout, and count from the measured window on
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops and chains are inserted after the floorplan, so only functional mode is compared"

[[timing.macro_pin]]
name = ["u_pad_ring_tx_frame*/pad", "u_pad_ring_tx_data*/pad", "u_pad_irq*/pad", "gen_scan_out*/pad"]
reason = "the output pads drive the 10 pF board load, above their 2.1 pF Liberty limit but inside their delay tables"

# crossings

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan modes take every domain reset straight from rst_n, past the synchronizers, and the tester holds rst_n high while the chains move"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_test_control.stagger_slot*"]
reason = "the stagger counter steers the group gates only in scan modes, where the tester releases rst_n with clk_core stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "each domain reset is asserted by rst_n at once and released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.request", "u_core.u_control.u_bridge.request_toggle", "u_core.u_control.u_bridge.acknowledge_toggle"]
reason = "request and acknowledge toggles of the sample and ring handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.error_gray", "u_core.u_control.u_report_fifo.write_gray", "u_core.u_control.u_report_fifo.read_gray"]
reason = "Gray-coded malformed-set count and report FIFO pointers, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_control.u_ring_registers.soft_core", "u_core.u_control.u_ring_registers.soft_sample", "u_core.u_test_control.soft_either", "u_core.u_test_control.u_core_reset_sync.rst_n"]
reason = "soft-reset bits and the core reset enter the far domains' reset synchronizers as data"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done", "u_core.u_mbist.fail"]
reason = "memory test results into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.held"]
reason = "a sample set held in the sample half until the next request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_control.u_receiver.access_write", "u_core.u_control.u_receiver.access_address", "u_core.u_control.u_receiver.access_data"]
reason = "ring command fields held until the core acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_control.u_bridge.done_refused", "u_core.u_control.u_bridge.done_data"]
reason = "core answer held until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_control.u_report_fifo.gen_entry*"]
reason = "report FIFO words, read only below the synchronized write pointer"

# the routed layout of release 1.3 that the tree and its first seven patches build; the cells that the
# ECO removes are listed in signoff/mauchline_rx_r14.removed.toml
[frozen]
start = "build/eco3/layout/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the refinement unit and report filter of release 1.3, the cells that only they loaded and the clock buffers they left idle"
