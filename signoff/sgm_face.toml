# Face-matcher partition
include = "signoff/sgm_face.limits.toml"
design = "designs/sgm_face.json"
# One name, record and report folder for each revision
name = "sgm_face-$rev"
patience = 4

[vars]
rev = "full"

[files]
synth = "build/sgm_face/$rev/results/1_synth.v"
odb = "build/sgm_face/$rev/results/6_final.odb"
gds = "build/sgm_face/$rev/results/6_final.gds"

# Port budgets of the partition: every port is registered inside, so the top owns most of each cycle
# Scan outputs leave through lockup latches that open on the falling edge: 40% of the shift period outside
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The valid inputs and the feedthrough are registered by the top right beside the pins: half the cycle
[[timing.port]]
name = "pix_valid"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "seam_*_valid"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "thru_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/sgm_face.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_face.shift.sdc"]

# project models: the kit model ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["dep_data[5]", "dep_data[6]", "dep_data[7]", "dep_data[21]", "dep_data[22]", "dep_data[23]", "dep_data[37]", "dep_data[38]", "dep_data[39]", "dep_data[53]", "dep_data[54]", "dep_data[55]"]
reason = "bits 16k+5 to 16k+7 of a depth beat are zero by the beat format"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, transparent while the clock is low, so that the next level can take its clock up to half a period early or late"

[[allow]]
what = "unread_input"
names = ["cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]", "face_id[1]", "face_id[2]"]
reason = "the registers are at most 9 bits wide in the 32-bit data field of a write packet, and the partition's orientation depends only on the parity of its face number"
