# sgm_top settings from the clock tree on

# Clock tree
# pre_cts.tcl builds the trunk and a branch to each partition pin and register group (clock_trunk.tcl), and
# post_cts.tcl balances the branches to the partition view's latency (clock_balance.tcl). The scan chains and
# timing repair follow in a session of their own (cts_repair.tcl, see sgm_top.mk).
# The tree builder builds below the group taps only, as pre_cts.tcl appends them to CTS_ARGS with -clk_nets.
# CTS_ARGS replaces the stock arguments, so the buffer list and the clustering are repeated here.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL = flow/sgm_top/pre_cts.tcl
# Timing is repaired once, after the balance and the scan chains, by the shared post_cts.tcl in cts_repair.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/sgm_top/post_cts.tcl
export SGM_SDC_FILE = constraints/sgm_top.func.sdc
# Repair hold to 10 ps, as the slack here comes from estimated clock wires and moves once they are routed.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Routing
# The global router blocks the top routing layer over a block whose obstructions reach the layer below it, so
# flow/sgm_top/global_route.tcl routes up to M8 with every M8 track taken away, and the detailed router gets
# M7 as its top layer again. The script repairs design and timing on the global route (TOP_GRT_REPAIR) as the
# flow's own stage would, with the repair buffers moved into the channels before each legalization.
export TOP_GRT_PASSES = 5
export TOP_GRT_REPAIR = 1
# The stage fails on overflow; TOP_GRT_ALLOW_OVERFLOW = 1 lets a trial go on to the detailed router.
export TOP_GRT_ALLOW_OVERFLOW ?= 0
export DETAILED_ROUTE_END_ITERATION = 20
# The global route gives M7 every other north-south track (flow/sgm_top/m7_tracks.tcl), so that no two wires over
# a partition row stand at the minimum spacing. On the clock-tree databases this left 26 (short) and 45 (full)
# pins over the slew limit after the detailed route, from 250 and 365 (runs/top_route.rst, fifteenth pass).
export TOP_M7_EVERY_OTHER_TRACK ?= 1
# With TOP_ROW_NDR = 1 the detailed router keeps 96 nm of M7 spacing on the nets over a partition row
# (flow/sgm_top/row_crossing_ndr.tcl).
export PRE_DETAIL_ROUTE_TCL = flow/sgm_top/row_crossing_ndr.tcl
export TOP_ROW_NDR ?= 0

# Route ECO
# flow/sgm_top/route_eco.tcl gives clock buffers and the cells of hold misses new flavours; hold is mended to
# 5 ps at the fast corner where a cell on the path keeps 15 ps of setup slack at the slow corner. With 30 ps,
# 14 paths of the eighth pass kept no cell to change and hold stayed at -4.9 ps.
export ECO_HOLD_SETUP_GUARD = 15
# Setup is mended to 10 ps at the slow corner by faster flavours where a cell keeps 15 ps of hold slack at
# the fast corner; sign-off read the worst setup path 1.7 ps worse than the flow's extraction (thirteenth pass).
export ECO_SETUP_FLAVOUR_MARGIN = 10
export ECO_SETUP_HOLD_GUARD = 15
# A launching register changes flavour only where every path through its outputs keeps 50 ps of setup slack,
# since its clock-to-output delay moves all of them.
export ECO_LAUNCH_SETUP_GUARD = 50
# With ECO_REPAIR = 1, flow/sgm_top/route_eco_apply.tcl also repairs on the extracted wires: slew and capacitance 20% below the limits, as
# the global route's repair does, setup to 2 ps and hold to 5 ps at the fast corner, with at most 5% of the
# instances added as hold buffers. Routed nets within ECO_GUIDE_HALO_UM of a changed cell may be ripped up.
# That round's incremental global route had not ended after 95 minutes on the eighth pass (898 cells, 1,780
# nets, runs/top_route.rst), so it is off.
export ECO_REPAIR = 0
# With ECO_HOLD_BUFFERS = 1 the apply session buffers the links between clock branches whose hold at FF stays
# under ECO_HOLD_SLACK_MARGIN + 10 ps after the flavours: every top input fed by a partition output, the scan
# links launched more than 50 um away, and the scan links below 0 ps, where their setup slack exceeds
# ECO_HOLD_SETUP_GUARD, and routes the changed nets again. With ECO_HOLD_BUFFER_MARGIN set, every other endpoint
# below that margin is buffered too. On the twelfth pass, every endpoint under 5 ps and every scan link under
# 15 ps took 748 buffers, whose 1,335 nets and 17,065 neighbours would have been routed again, and that session
# was stopped.
# Revision full, rebuilt from a clean checkout: the flavours left a scan link into u_seam_4e_3w at -5.05 ps at FF,
# and flat timing read the partition links into u_seam_1e_5n down to -3.2 ps, where the views read +5.7 ps.
# Revision short: the flavours leave hold at up to -10.1 ps at FF on u_face0's input bus behind the top's row-0
# extra input stage, where the launching registers and their output inverters are RVT already, so every
# endpoint under 4 ps gets a buffer. A first attempt routed the buffers' neighbours with the clock tree's
# double-spacing root nets and stayed at 101 spacing violations (runs/top_route.rst, thirteenth pass), so the
# reroute now keeps every clock net that did not change.
export ECO_HOLD_BUFFERS ?= 1
export ECO_HOLD_FAR_LINKS ?= 1
ifeq ($(REV),short)
export ECO_HOLD_BUFFER_MARGIN ?= 4
endif
export ECO_HOLD_BUFFER_MARGIN ?=
# With ECO_SETUP_REPAIR = 1 the apply session repairs setup alone (repair_timing -setup) and routes the changed
# nets.
export ECO_SETUP_REPAIR ?= 0
# Clock buffers that drive a register clock pin over 64 ps at SS get a faster flavour; sign-off's limit is
# 60 ps at TT, and the slew of these wire-bound leaves reads about 1.1 times as much at SS as at TT.
export ECO_CLOCK_SLEW_PS = 64
# Where the flavours leave a register clock pin over that slew, the session that reroutes hangs the pin on the
# nearest leaf buffer of the same parent.
export ECO_CLOCK_SINK_MOVES ?= 1
# Clock buffers given a faster flavour for flat timing, as instance and master pairs, for a database whose
# clock tree is known. The fifteenth pass of revision short named clkbuf_leaf_37_clock_C12_east here, a leaf
# ahead of the top's done stage, where flat timing read hold at -1.0 ps at SS from u_face5's frame_done. In the
# tree built again from a clean checkout that buffer is missing or SLVT already (FLW-0884), and the partition
# links are buffered instead (runs/top_route.rst).
export ECO_CLOCK_FLAVOURS ?=

# The trial stage flow/sgm_top/route_eco_spacing.tcl (make top-route-spacing) routes every net again with 160 nm
# of M7 spacing whose load reads more slew at SS than 80% of its limit on the apply session's extracted wires:
# 160 ps at a partition pin (the views' 200 ps budget) and 256 ps at a cell pin (the Liberty's 320 ps).
export ECO_SPACING_FACE_SLEW_PS = 160
export ECO_SPACING_CELL_SLEW_PS = 256
export ECO_SLEW_MARGIN = 20
export ECO_SETUP_SLACK_MARGIN = 2
export ECO_HOLD_SLACK_MARGIN = 5
export ECO_MAX_HOLD_BUFFER_PERCENT = 5
# With 5 um, the 160 endpoint hold buffers of a trial on the tenth pass kept the guides of 4,149 neighbours, and
# the reroute's first pass reached 20% in 20 minutes on 4 threads, so only nets within 1 um may be ripped up.
export ECO_GUIDE_HALO_UM = 1
# With ECO_DRC_REROUTE = 1 the apply session also routes the detailed route's last violations again, with the
# nets whose guides pass within ECO_GUIDE_HALO_UM of them. On the tenth pass (40 M6 shorts on ten nets, 850
# neighbours) its first pass ended at 154 violations and a pass took 31 minutes, so it is off.
export ECO_DRC_REROUTE ?= 0
export SKIP_REPORT_METRICS = 1

# Finishing
# No instance may share a name with a net in the final netlist.
export PRE_FINAL_REPORT_TCL = flow/sgm_top/unique_names.tcl
# The partition's own GDS fills its cells in the top's GDS; the fakerams have no layout.
export ADDITIONAL_GDS = build/sgm_face/$(REV)/results/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
