# Release 1.3: speed grade 1150 placed anew with spare clusters, the base of
# later metal-only changes (Floorplan, Spare cells)
include = "signoff/vsf_1150.limits.toml"
design = "spares/design.json"
patience = 3

[files]
synth = "build/spares/synth/vsf.v"
def = "build/spares/flow/6_final.def"
gds = "build/spares/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/spares/src/constraints/vsf_func.sdc", "constraints/vsf_macro.sdc"]

[[mode]]
name = "shift"
sdc = ["build/spares/src/constraints/vsf_shift.sdc", "constraints/vsf_macro.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/spares/src/sim/fakeregfile_128x64.sv"]

# scan ports in functional mode: the specification gives them no budget, so
# the constraints time them against their chain clock with 100 ps outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

# the technology without M8, M9, V7 and V8, derived from the kit at build time
[platform]
lef = ["build/spares/platform/lef/asap7_tech_1x_201209.lef", "build/spares/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/spares/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "build/spares/platform/lef/fakeregfile_128x64.lef"]
gds = ["build/spares/platform/gds/asap7sc7p5t_28_L_220121a.gds", "build/spares/platform/gds/asap7sc7p5t_28_SL_220121a.gds"]

# the chip's feed points on M7, one rail every 40 um, VDD and VSS 20 um apart
[power]
sources.VDD = [["M7", 17.874, 22.160], ["M7", 57.872, 22.160], ["M7", 97.870, 22.160], ["M7", 137.868, 22.160], ["M7", 177.866, 22.160], ["M7", 217.864, 22.160], ["M7", 17.874, 62.160], ["M7", 57.872, 62.160], ["M7", 97.870, 62.160], ["M7", 137.868, 62.160], ["M7", 177.866, 62.160], ["M7", 217.864, 62.160], ["M7", 17.874, 102.160], ["M7", 57.872, 102.160], ["M7", 97.870, 102.160], ["M7", 137.868, 102.160], ["M7", 177.866, 102.160], ["M7", 217.864, 102.160], ["M7", 17.874, 142.160], ["M7", 57.872, 142.160], ["M7", 97.870, 142.160], ["M7", 137.868, 142.160], ["M7", 177.866, 142.160], ["M7", 217.864, 142.160]]
sources.VSS = [["M7", 37.873, 22.160], ["M7", 77.871, 22.160], ["M7", 117.869, 22.160], ["M7", 157.867, 22.160], ["M7", 197.865, 22.160], ["M7", 37.873, 62.160], ["M7", 77.871, 62.160], ["M7", 117.869, 62.160], ["M7", 157.867, 62.160], ["M7", 197.865, 62.160], ["M7", 37.873, 102.160], ["M7", 77.871, 102.160], ["M7", 117.869, 102.160], ["M7", 157.867, 102.160], ["M7", 197.865, 102.160], ["M7", 37.873, 142.160], ["M7", 77.871, 142.160], ["M7", 117.869, 142.160], ["M7", 157.867, 142.160], ["M7", 197.865, 142.160]]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[30]"]
reason = "registers are word aligned, so the byte address bits are ignored, and no register has a bit 30"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apply_req", "u_apb_regs.snap_req", "u_config_cdc.apply_done", "u_config_cdc.needs_config", "u_config_cdc.snap_done"]
reason = "four-phase request and acknowledge levels of the configuration and counter handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]"]
modes = ["func"]
reason = "the core's synchronized reset is brought into pclk through a two-flop synchronizer as STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.applied"]
to = ["u_config_cdc.pending"]
reason = "the applied set is held stable from the request until the acknowledge, and the core copies it only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.snap_counters"]
to = ["u_apb_regs.counters", "u_apb_regs.prdata_q"]
reason = "the snapshot is held while the acknowledge is high, and the APB side samples it only after its synchronized acknowledge rises"

# the base with spares is a drop-in for release 1.0, as the grade is: a new
# layout inside the same outline, with the same ports, pin shapes and pin order
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces release 1.2 in the same place on the chip, so its outline, ports and pins are those of release 1.0"
