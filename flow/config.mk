DESIGN := vanth_mwl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 8
FLOW_SDC ?= constraints/flow.sdc

# setup
CELL_FLAVOURS := L SL R
CORNERS := SS TT FF
MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_64x28
WITHDRAWN_MACROS := fakeram_256x128

# synth
SYNTH_CORNER := SS
SYNTH_FLAVOUR := L
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_PERIOD_PS := 1250

# floorplan
CORE_UTILIZATION ?= 0.48
CORE_ASPECT := 1.2
CORE_MARGIN := 2.16
MACRO_HALO := 1.0
FACING_CHANNEL := 14.0
RASTER_GAP := 17.0
PIN_PITCH := 0.3
TAP_DISTANCE := 25

# pdn
PDN_M5_PITCH := 5.4
PDN_M6_PITCH := 21.6
PDN_M7_PITCH := 10.8
PDN_MACRO_M5_PITCH := 2.16
PDN_MACRO_M6_PITCH := 10.8

# placement
PLACE_CORNER := SS
PLACE_DENSITY := 0.60
PLACE_ROUTABILITY := 0
CELL_PAD := 0
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R
# run p8 lost 31.4 ps of setup from global route to the extracted wires at its worst endpoint
SETUP_MARGIN_PS := 35
SCAN_CORE_CHAINS := 7
# spare gates for metal-only ECOs, one cluster of SPARE_CELLS and two tie cells in each tile of at
# most SPARE_PITCH um outside the vertex field (x0 x1 y0 in um from the core corner); 50 clusters
# of 12 gates come to about 1% of the 57,456 cells that run p14 placed
SPARE_CELLS := INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
SPARE_PITCH := 24
SPARE_FIELD := 44 147 44
# the spare check's limit on the Manhattan distance from a row site outside the field to a cluster
SPARE_REACH := 30

# clock tree
CTS_CORNERS := SS TT FF
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_SRAM_BUFFER := BUFx8_ASAP7_75t_L
CTS_BUFFER_DISTANCE ?= 40
# the tree builder merges the macro field and its channel blockages into one obstruction and moved
# every buffer of the column channels out west of the field: 109 sinks above 60 ps of slew at TT
# with placement parasitics, 10 without it
CTS_TREE_ARGS := -no_obstruction_aware
# run p8 routed a 409 um branch net of the gated tree to 347 ps of slew and 100 ps of lateness
CTS_MAX_WIRE_LENGTH := 50
CTS_PORT_EARLY_PS := 15
CTS_PORT_BUFFER := BUFx4_ASAP7_75t_L
# each SRAM is clocked through a chain of its own, CTS_SRAM_LEAD_PS ahead of the earliest register
# that launches its inputs at SS; a chain is built again when it misses by more than the tolerance
CTS_SRAM_BUFFER_PS := 20
CTS_SRAM_LEAD_PS := 80
CTS_SRAM_TOLERANCE_PS := 10
# read data reached the raster output registers 229.7 ps after g_vertex[1]'s clock in run p14 and
# needed hold buffers, so no register captures read data more than 150 ps after its macro's clock
CTS_SRAM_READ_LEAD_PS := 150
# runs p11 to p14 routed clock pins to 1.75 times their tree stage slew (62.751 ps for 35.8 ps on
# bank 6's pins), so a pin over 50 / 1.75 = 28 ps at TT gets a buffer at the tree stage
CTS_CLOCK_SLEW_PS := 28
CTS_SLEW_BUFFER := BUFx8_ASAP7_75t_L
# global route: run p16's routed clock pin slew was at most 1.27 times its global-route
# parasitics' over all 9,409 register and macro clock pins (median 0.94), so pins over 50 / 1.27
# at TT there get a copy of their buffer driver, and the ECO's clock step at 50 ps finds none
GRT_CLOCK_SLEW_PS := 39
GRT_SLEW_BUFFER := BUFx8_ASAP7_75t_L
HOLD_MARGIN_PS := 10

# routing
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
ROUTE_ADJUSTMENT := 0.25
ROUTE_ADJUSTMENT_M2 := 0.5
ROUTE_ADJUSTMENT_M3 := 0.4
ROUTE_END_ITER := 16

# ECO on the routed database
# margins from the slack that run p14's ECO, which routed every net again, lost from the
# estimate (its routed wires read back on the repaired database) to its extracted result, by
# scripts/eco_correlation.py: at most 5.9 ps of hold at FF among the endpoints estimated under
# 15 ps, and 7.5 ps of setup at SS among those under 30 ps; a route of the changed nets alone
# keeps every other wire, so its loss is expected to be smaller (eco_estimate_endpoints.tsv
# against eco_after_endpoints.tsv measures it); the slew of a kept wire does not change, so the
# slew margin covers only the nets routed again
ECO_SETUP_MARGIN_PS := 8
ECO_HOLD_MARGIN_PS := 6
ECO_SLEW_MARGIN := 5
ECO_CAP_MARGIN := 10
# register and macro clock pins over this slew at TT on the extracted wires get a buffer of their
# own (the design specification's clock pin slew limit is 60 ps at TT)
ECO_CLOCK_SLEW_PS := 50
ECO_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
# a route that stops on a pin without access point is run again this many times after that cell's
# wires are destroyed, and then once with every net routed again
ECO_ROUTE_RETRIES := 2
# the ECO aims at no more changed cells than this; the ECO check reports a miss and does not fail
ECO_CELL_AIM := 200
