include = ["signoff/fmp.limits.toml", "signoff/fmp_reduced.bumps.toml"]
design = "design.json"
patience = 4

# The base's final database, and the stage judged, which -D stage=3_4_placed turns to an
# earlier one
[vars]
base = "build/flow/base/6_final.odb"
stage = "6_final"

# The reduced outline is laid out from the base's final database, so the synthesized netlist
# is the base's
[files]
synth = "build/flow/synth/1_2_yosys.v"
odb = "build/flow/reduced/$stage.odb"
gds = "build/flow/reduced/6_final.gds"

# Against the base's final database: the same logic and ports, and every port on its edge in
# its order. Sizes, buffers and clock gate clones may differ. The scan chains keep the base's
# order, so every scan input is held as well.
[frozen]
start = "$base"
keep = ["logic", "ports", "pin_order"]
reason = "the reduced outline changes the base's netlist only by sizing and buffering"

# Reduced outline: the base die less a 41.04 um strip at the south, 260.928 x 298.080 um
[[goal]]
figure = "die_area_um2"
max = 77778

# The sustained workload runs at five seeds, and every one must meet the targets
[[goal]]
figure = "bench_min_park_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_replay_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_install_to_replay_cycles"
max = 9

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/fmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmp_shift.sdc"]

# Kit macros, and the project's own model where the kit has none
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after global placement"

# APB registers are word-aligned and at most 24 bits wide
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "accesses are whole words, and no register has more than 24 writable bits"

# Clock-domain crossings of the APB handshake
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "core reset, synchronized in the core domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_regs.u_apb_reset.stages"]
modes = ["func"]
reason = "APB reset, synchronized in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.acknowledge_toggle", "u_regs.u_apb_reset.stages[1]"]
reason = "toggle handshake of each APB access, and the synchronized APB reset as a level that the core reads"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_write", "u_regs.request_data"]
reason = "held stable from the request toggle until the acknowledge returns; the core reads them only when the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "loaded at the core edge at which the acknowledge toggles and held until the next request; the APB side loads them only when the toggle has passed its two-flop synchronizer, at least two apb_pclk edges later"
