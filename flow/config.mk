# ==============================================================================
# config.mk  Flow settings of the MTU engine block
# ==============================================================================

export DESIGN       := chilaw_mtu
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR    := build/$(DESIGN)
export LIB_CACHE    := $(BUILD_DIR)/lib
export THREADS      := 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT first: it gives the flip-flops and the clock buffers
export VT_TAGS := L R SL

NLDM := $(PLATFORM_DIR)/lib/NLDM
LEF  := $(PLATFORM_DIR)/lef

export TECH_LEF  := $(LEF)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACROS    := fakeram_256x64 fakeram7_64x256
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF)/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)

# Slow corner: SS, 0.63 V, 100 C. Run-time copies are unpacked under build/.
SLOW_GROUPS := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 \
               SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
SLOW_NAMES  := $(foreach vt,$(VT_TAGS),$(foreach group,$(SLOW_GROUPS),asap7sc7p5t_$(subst %,$(vt)VT,$(group)).lib))
export SLOW_LIBS := $(addprefix $(LIB_CACHE)/,$(SLOW_NAMES))
export SLOW_DFF_LIB := $(LIB_CACHE)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Fast corner: FF, for hold repair. SEQ is named 220123 there too.
FAST_GROUPS := AO_%_FF_nldm_211120 INVBUF_%_FF_nldm_220122 OA_%_FF_nldm_211120 \
               SIMPLE_%_FF_nldm_211120 SEQ_%_FF_nldm_220123
FAST_NAMES  := $(foreach vt,$(VT_TAGS),$(foreach group,$(FAST_GROUPS),asap7sc7p5t_$(subst %,$(vt)VT,$(group)).lib))
export FAST_LIBS := $(addprefix $(LIB_CACHE)/,$(FAST_NAMES))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops must map to DFFHQN
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ABC_SCRIPT     := $(FLOW_HOME)/scripts/abc_speed.script
export LCU_MAP        := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export CLOCK_PERIOD   := 833
export TIE_HIGH       := TIEHIx1_ASAP7_75t_L H
export TIE_LOW        := TIELOx1_ASAP7_75t_L L
export MIN_BUFFER     := BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION := 0.52
export CORE_ASPECT      := 1.3
export CORE_MARGIN      := 2.16
export MACRO_HALO       := 2.0
export SESSION_CHANNEL  := 14.0
export BUFFER_CHANNEL   := 32.0
export BUFFER_SOUTH_GAP := 17.0
export SITE             := asap7sc7p5t
export TAP_CELL_NAME    := TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_X := $(MACRO_HALO)
export MACRO_ROWS_HALO_Y := $(MACRO_HALO)

# Power grid (flow/pdn_grid.tcl): V1 cut pitch between the M1 and M2 rails,
# and the pitch of each net's M5 straps, in um. Run 20's worst static drop lay
# at the west end of rows beside a buffer memory, under a cluster of clock
# buffers: the M5 strap there passes 0.14 um short of the rails, so the rails
# met their next strap 5.1 um east. With the grid rebuilt on run 20's layout,
# a V1 cut every 0.108 um gave 1.71% and 1.69% (0.54 um: 1.70% and 1.69%),
# and M5 straps every 2.7 um gave 1.18% and 0.84%.
export PDN_V1_CUT_PITCH := 0.54
export PDN_M5_PITCH     := 2.7

# ------------------------------------------------------------------------------
# Placement and optimization
# ------------------------------------------------------------------------------

# Scan flops stay free to resize here
export PLACE_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export PLACE_DENSITY    := 0.62
export MIN_ROUTING_LAYER := M2
export MIN_CLK_ROUTING_LAYER := M4
export MAX_ROUTING_LAYER := M7
export SETUP_SLACK_MARGIN := 0
export SCAN_CHAINS      := 16
export SCAN_NOT_LAST    := u_reset.r1*
export FUNC_SDC         := constraints/chilaw_mtu_func.sdc constraints/chilaw_mtu.sdc

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

# Clones of each clock gate for clusters of 16 registers within 40 um (run 12)
export CLOCK_GATE_SPLIT ?= 1

# Leaf trim after the tree (flow/clock_slew.tcl): registers of leaves with at
# most three of them join a neighbouring leaf of their gate, and late leaf
# cells are sized up. On candidate build A (run 21) the earliest registers of
# the extracted final layout sat on leaves of one to seven registers and the
# latest on clock gate clones of 16.
export CLOCK_LEAF_TRIM ?= 1

# Detailed routing of run 7 took 47.8 GB at its peak on 14 threads, and that
# of run 10 46.7 GB on 8, on a 48 GB machine with 32 GB of swap. It runs on 12.
export ROUTE_THREADS := 12

# Hold is repaired at FF with a few ps beyond the 8 ps of uncertainty, for the
# change from estimated to extracted parasitics
export HOLD_SLACK_MARGIN := 5

# Delay cells for hold repair (flow/common.tcl, repair_hold_with_shift)
export HOLD_DELAY_CELLS := */HB*xp67_ASAP7_75t_*
export HOLD_MACRO_CELL  := */HB4xp67_ASAP7_75t_R

# The 16 scan input legs (test_scan_in to the first flop of each chain) lost
# 14.4 ps (run 17) and 18.1 ps (run 18, build C) of hold from the estimate to
# the extraction, mostly in the clock arrival of the register that the port
# budgets count from, and test_scan_in[2] ended 4.6 ps short at FF after the
# ECO. Their hold is repaired with this much more margin in the clock tree and
# global route stages. Setup of these legs has the 10 ns shift period, and in
# the functional mode a 415 ps budget against legs of about 60 ps.
export SCAN_IN_HOLD_MARGIN := 20

# The ECO's setup and hold margins are set in the Makefile, beside the ECO
# stage's stamp

# Slew and capacitance repair margin, in percent of the limits, after the tree,
# at global route and in the ECO. Extraction raised the slew of a long scan
# link from 237 ps on the global route estimate to 320 ps (run 17).
export DESIGN_SLEW_MARGIN := 20

# Row fill: decap where it fits, plain fill in the rest. Each gap takes fill of
# its neighbours' threshold voltage, so every flavour is listed (DPL-0050).
FILL_NAMES := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS := $(foreach vt,$(VT_TAGS),$(foreach name,$(FILL_NAMES),$(name)_ASAP7_75t_$(vt)))
