# Flow settings for rgbd_odometry, by stage

# Design
export DESIGN      := rgbd_odometry
export LANES       ?= 10
DESIGN_JSON        := design.json
export RTL_FILES   := $(shell jq -r '.files[]' $(DESIGN_JSON))
export SDC_FUNC    ?= constraints/func.sdc
export SDC_SHIFT   ?= constraints/shift.sdc

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS      := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO        := fakeram_256x128
export MACRO_LEF    := $(PLATFORM_DIR)/lef/$(MACRO).lef
export MACRO_LIB    := $(PLATFORM_DIR)/lib/NLDM/$(MACRO).lib
export SITE         := asap7sc7p5t
export TAP_CELL     := TAPCELL_ASAP7_75t_L
export TIE_HI       := TIEHIx1_ASAP7_75t_L H
export TIE_LO       := TIELOx1_ASAP7_75t_L L
export BUF_CELL     := BUFx2_ASAP7_75t_L A Y

# Liberty by Vt and corner
export LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS     := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
kit_libs        = $(foreach g,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(1)_$(2)_nldm,$(g)))
export VT_ALL  := LVT RVT SLVT
export SS_LIBS := $(foreach vt,$(VT_ALL),$(call kit_libs,$(vt),SS))
export TT_LIBS := $(foreach vt,$(VT_ALL),$(call kit_libs,$(vt),TT))
export FF_LIBS := $(foreach vt,$(VT_ALL),$(call kit_libs,$(vt),FF))

# Cells never used: the platform's small drive strengths, the scan flops and
# clock gates that only the RTL wrappers and the scan stage place, and
# DFFHQx4, which has no scan twin
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
# ABC maps to LVT only. SLVT comes later from timing repair, where the
# specification caps it at 28% of the cells.
export SYNTH_VT      := LVT
export ABC_PERIOD_PS := 1000
export ABC_LOAD_FF   := 3.9
export ABC_DRIVER    := BUFx2_ASAP7_75t_L
export ADDER_MAP     := +/choices/kogge-stone.v
export ABC_SCRIPT    ?= flow/abc_delay.abc

# Floorplan
# The outline is fixed at 461.16 x 115.29 um, which 52% utilization gave
# the frozen RTL's cells and macros at an aspect ratio of 4.
export DIE_WIDTH     := 461.16
export DIE_HEIGHT    := 115.29
# The margin is a whole number of rows (0.27 um) and of M4 tracks (0.048 um),
# so that macros on the south core edge have their M4 pins on track.
export CORE_MARGIN   := 2.16
export MACRO_CHANNEL := 10.0
export MACRO_HALO    := 1.08
export LOCAL_DENSITY_MAX := 0.60
# Lanes placed in the strips above the macro groups (runs P4 and G3). At 0
# until the ring's input stage is held at its pins: with strip lanes, global
# placement drew it to the ring's body and the tree stage's ring entry branch
# found no sink near the ring_clk pin.
export STRIP_LANES   := 0
export STRIP_EDGE_ROOM := 15
export TAP_DISTANCE  := 25
export LANE_MODULE   := normal_lane
export LANE_SUMS     := *.sum\\[* *.sums\\[*
export MACRO_BANK    := bank\[([0-3])\]
export MACRO_HALF    := half\[([01])\]
export SYNC_MODULES  := sync_2ff reset_sync
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export PIN_PITCH     := 0.192
export SIDE_PIN_PITCH := 0.096
export REGION_TYPE   := INCLUSIVE

# Scan
export SCAN_FLOP     := SDFHx1_ASAP7_75t_L
export SCAN_CHAINS   := 9

# Placement
export PLACE_DENSITY   := 0.60
# Timing-driven global placement spent over 55 minutes in its own repair
# passes at 130,000 cells, so timing is repaired after global placement.
export TIMING_DRIVEN   := 0
export SETUP_MARGIN    := 0.0
export SLVT_CAP        := 0.28

# Timing reports
export REPORT_PATHS    := 10

# Clock tree
# LVT buffers only, so that the tree's delay tracks the LVT registers.
export CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER      := BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     := 10
export CTS_CLUSTER_DIAMETER := 20
# A register hung on a branch net farther than this (um) from its driver
# gets a buffer of its own.
export CTS_STRAY_DISTANCE   := 50
export CTS_STRAY_BUFFER     := BUFx4_ASAP7_75t_L
export CTS_GATE_CELL        := ICGx4_ASAP7_75t_L
# Ring sinks this close to the ring_clk pin (um) are clocked from a branch of
# their own, delayed to the ring's mean arrival.
export CTS_ENTRY_REACH      := 50
export CTS_ENTRY_LEAD       := 10
export CTS_ENTRY_BUFFER     := BUFx4_ASAP7_75t_L
export CTS_DELAY_BUFFER     := BUFx2_ASAP7_75t_L
# Clock inputs slower than this at SS (ps), on the placement's estimate, get
# a buffer halfway along their wire. Sign-off allows 60 ps at a clock pin at
# TT. In run R2 the worst clock pin read 57.2 ps at SS on this estimate and
# 65.3 ps at TT once routed (a leaf net of 24 sinks under a Jacobian clock
# gate), 1.14 times the estimate; 50 ps here keeps such a pin near 57 ps.
# The pass repeats, up to three times, on the buffers that it added. At 50
# ps and one pass, run R5's long-wire buffers left one lane register on a
# port path 61.2 ps before clk's mean at SS at sign-off (at most 50). At 42
# ps and up to three passes the global route's estimate puts it at -39.6
# ps, and the slowest clock pin at 53.5 ps at TT.
export CTS_MAX_SLEW         := 42
export CTS_WIRE_BUFFER      := BUFx12f_ASAP7_75t_L
# Setup is repaired with room for the global route's longer wires, and hold
# with room for the step from estimated to extracted parasitics (ps).
export CTS_SETUP_MARGIN     := 20
export HOLD_MARGIN          := 10

# Global route
# The clock is estimated on M5 and routed on M4 to M7. At the platform's
# flat 0.25 the router loaded M2 to 40% and left M5 at 6% and M7 under 1%.
# Keeping half of M2 and a third of M3 for pin access moved a quarter of
# the M2 demand up to M4 and M6, for 5% more vias and no overflow.
export MIN_CLOCK_LAYER   := M4
export GRT_ADJUSTMENTS   := M2 0.5 M3 0.35 M4 0.25 M5 0.15 M6 0.25 M7 0.15
export GRT_SETUP_MARGIN  := 20
# Hold is repaired here to this margin (ps). In run R3, of the FF endpoints
# under 20 ps on this stage's estimate, hold fell by up to 12.0 ps once
# routed and extracted (1% of them by more than 8.1 ps).
export GRT_HOLD_MARGIN   := 13
export GRT_REPAIR_ROUNDS := 3
# Slew and capacitance are repaired this far under their limits (percent),
# for the step from estimated to routed wires (see global_route.tcl).
export GRT_SLEW_MARGIN   := 35
export GRT_CAP_MARGIN    := 20

# Detailed route
# An empty DROUTE_END_ITER leaves the router its own iteration limit.
export DROUTE_END_ITER ?=

# Fill
# The rows are filled after routing, so only the platform's fill cells
# without metal shapes are used (no decaps), in every Vt, because the filler
# placer matches a gap's fill to the Vt of the cells beside it.
FILL_TYPES             := FILLERxp5 FILLER
export FILL_CELLS      := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_TYPES)))

# ECO
# Repair on the routed layout's own extraction. A round runs only while
# setup, hold, slew or capacitance misses, and reroutes the nets it touched.
export RCX_RULES        := $(PLATFORM_DIR)/rcx_patterns.rules
export ECO_ROUNDS       := 2
export ECO_SETUP_MARGIN := 5
export ECO_HOLD_MARGIN  := 5
# Passes of slower cell flavours for hold before a routed round
export ECO_SWAP_PASSES  ?= 4
# Routes of one round, each after a stop on a pin without access point
export ECO_ROUTE_TRIES  := 3
# The routed round's nets are routed in a window this far around their
# pins and guides (um)
export ECO_ROUTE_MARGIN := 5

# GDS
# The kit ships no layout for the SRAM macro, which stays an empty cell.
export GDS_FILES       := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := $(MACRO)

# Maps
export MAP_BIN := 2.7
