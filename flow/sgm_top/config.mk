# sgm_top flow settings

export DESIGN_NAME = sgm_top
export DESIGN_NICKNAME = sgm_top
export PLATFORM = asap7

# Partition views
export REV ?= full
export FACE_VIEWS = build/sgm_face/$(REV)/views
export FACE_SDC = constraints/sgm_face.func.sdc
export FACE_PIN_TCL = flow/sgm_face/pins.tcl
export FACE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# The partition is a black box here: its slow Liberty view stands for it, and its RTL is not read.
export VERILOG_FILES = $(sort $(wildcard rtl/top/*.sv))
export SYNTH_BLACKBOXES = sgm_face
export SDC_FILE = constraints/sgm_top.func.sdc
export ADDITIONAL_LEFS = $(FACE_VIEWS)/sgm_face.lef
export ADDITIONAL_LIBS = $(FACE_VIEWS)/sgm_face_slow.lib
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FACE_VIEWS)/sgm_face_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FACE_VIEWS)/sgm_face_fast.lib

# Floorplan
# The core ends a row inside the die at the south edge and at the last whole row at the north edge, so that
# no rail of the first or last row reaches past the die (GRT-0041). Revision short gives up the lowest 211 rows
# (56.97 um) and keeps the chip coordinates of revision full.
ifeq ($(REV),short)
export DIE_AREA = 0 56.97 500 712
export CORE_AREA = 0 57.24 500 711.72
else
export DIE_AREA = 0 0 500 712
export CORE_AREA = 0 0.27 500 711.72
endif
export MAKE_TRACKS = flow/sgm_top/tracks.tcl
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/sgm_top/fastroute.tcl
export MACRO_PLACEMENT_TCL = flow/sgm_top/macros.tcl
export POST_MACRO_PLACE_TCL = flow/sgm_top/pins.tcl
export TAPCELL_TCL = flow/sgm_top/tapcell.tcl
export PDN_TCL = flow/sgm_top/pdn.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export POST_PDN_TCL = flow/sgm_top/regions.tcl

# Placement
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = flow/sgm_top/wire_rc.tcl
export POST_GLOBAL_PLACE_TCL = flow/sgm_top/port_buffers.tcl
export PRE_RESIZE_TCL = flow/sgm_top/wire_rc.tcl
export PRE_DETAIL_PLACE_TCL = flow/sgm_top/pre_detail_place.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 50}

# Clock tree, routing and finishing
# The make targets from the clock tree on set SGM_STAGE, so that a change there starts no earlier stage again.
ifeq ($(SGM_STAGE),backend)
include flow/sgm_top/backend.mk
endif
