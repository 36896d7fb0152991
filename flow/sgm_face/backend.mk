# sgm_face settings from the clock tree on

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaves of at most 20 registers within 40 um keep the clock pin slew at the typical corner under 60 ps.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export PRE_CTS_TCL = flow/common/sram_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl
export SGM_SDC_FILE = constraints/sgm_face.func.sdc
# Sign-off read one clock pin at 60.557 ps at the typical corner where the estimate had kept every sink under 75 ps
# at the slow corner, so sinks over 70 ps get a buffer of their own.
export CLOCK_SLEW_REPAIR_PS = 70
# Port registers more than 25 ps from the mean arrival of all clock sinks in the estimate get a clock buffer of
# their own. On the rebuilt partition the tree's M5 estimate read the worst port registers 58.9 ps from that mean
# where the extracted wires read 97.6 ps (u_control/cfg_valid_q, behind a long mid-tree net), and 46.6 ps early
# where they read 69.3 ps; sign-off allows 55.6 ps, so the estimate must stay under about a third of it less.
export PORT_SKEW_REPAIR_PS = 25
# Sign-off read setup 14 ps and hold 12 ps worse on the routed, extracted partition than the flow did after
# global routing (runs/face_route.rst). A hold margin of 20 ps ran out of buffers (RSZ-0060 at 8,732), so hold
# takes 15 ps here and the routed database's last misses are left to the ECO stage.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# Design repair
# Routed wires gave up to 382 ps of slew on the left path's broadcast nets, where the estimate kept them
# under the 320 ps limit, so repair aims 20% below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export FASTROUTE_TCL = flow/sgm_face/fastroute.tcl
export SKIP_REPORT_METRICS = 1

# Route ECO
# The ECO repairs the routed database on extracted wires (flow/sgm_face/route_eco.tcl) only where slack falls
# below these margins. Sign-off passes at zero. Hold keeps 4 ps because flat timing of the top reads hold inside a
# partition 4 to 6 ps worse (Onshore-SGM verification, section Flat timing).
export ECO_SETUP_SLACK_MARGIN = 0
export ECO_HOLD_SLACK_MARGIN = 4
# Every net is routed again from its guides. With the guides kept only within 5 um of the 37 changed cells of a
# trial (13,191 nets), the first pass ended with 381 violations; with every guide and every wire kept, the
# router went from 318 to 311 violations and stopped in its third pass on a pin without access (DRT-1231).
export ECO_GUIDE_HALO_UM = all

# Finishing
export GDS_ALLOW_EMPTY = fakeram.*
