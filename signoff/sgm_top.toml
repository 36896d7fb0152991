# Stereo matcher top level
include = "signoff/sgm_top.limits.toml"
design = "designs/sgm_top.json"
# One name, record and report folder for each revision
name = "sgm_top-$rev"
patience = 6

[vars]
rev = "full"

[files]
synth = "build/sgm_top/$rev/results/1_synth.v"
odb = "build/sgm_top/$rev/results/6_final.odb"
gds = "build/sgm_top/$rev/results/6_final.gds"

# Scan ports in operation, and every port in shift, at half the period of their clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/sgm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# hardened partition, views from its own flow run
[[macro]]
name = "sgm_face"
lef = "build/sgm_face/$rev/views/sgm_face.lef"
gds = "build/sgm_face/$rev/results/6_final.gds"
lib = { slow = "build/sgm_face/$rev/views/sgm_face_slow.lib", fast = "build/sgm_face/$rev/views/sgm_face_fast.lib", typical = "build/sgm_face/$rev/views/sgm_face_typical.lib" }
report = "build/signoff/sgm_face-$rev/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after synthesis; the RTL passes scan_in to scan_out through the partitions, which tie their scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta_n", "u_reset_sync.rst_sync_n", "g_face[*].u_port_reset.meta_n", "g_face[*].u_port_reset.rst_sync_n"]
reason = "rst_n is asserted asynchronously and released through two-stage synchronizers, one for the top's own registers and one beside each face's port registers"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_face0.scan_in"]
modes = ["func"]
reason = "in mode func no register takes scan_in: its only loads are scan inputs of scan flops, which scan_en, held low, does not select, and the equivalence check with scan_en low finds both levels' netlists equal to the RTL, which reads scan_in only in the scan links; its setup paths are therefore false in this mode, and mode shift times them at scan_clk"
