# Flow settings for tl1

# Design and kit
export DESIGN := tl1
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# Threads of every OpenROAD stage, and of the detailed router alone. Results repeat only at the same counts,
# so every recorded run uses these.
export THREADS := 8
export ROUTE_THREADS := 12
# Level: tl1_1250, the 1.25 GHz grade, or tl1, the 1.125 GHz grade of release 2.0. Both build the same RTL
# with the same floorplan, each in a build folder of its own.
LEVEL ?= tl1_1250
include flow/levels/$(LEVEL).mk
export LEVEL
BUILD_DIR := build/$(LEVEL)
export BUILD_DIR
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
export RTL_FILES
# The level's clock file sets the periods that the mode's constraints read
export SDC_FUNC := $(SDC_CLOCKS) constraints/tl1_func.sdc
export SDC_SHIFT := constraints/tl1_shift.sdc

# Libraries by threshold voltage and corner (SS at 0.63 V and 100 C, FF at 0.77 V and 0 C)
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
export FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export DATA_MACRO := fakeram_256x64
export TAG_MACRO := fakeram7_64x28

# Synthesis
export SYNTH_VT := LVT SLVT
export SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(call vt_libs,$(vt),SS))
export SYNTH_CLOCK_PS := $(CLOCK_PERIOD_PS)
export SYNTH_DRIVER := BUFx2_ASAP7_75t_L
export SYNTH_LOAD_FF := 4
# Keep out the complex gates whose four or five inputs stand on adjacent columns as short M1 pins. In full-4's
# first routing pass AO221 had 1.2 violations a cell and OA222 0.57, against 0.18 over all cells, and 72 to 94%
# of them sat over those pins, so the cause is the cell's own pin access, not its neighbours.
export ACCESS_LIMITED := AO221x* AO222x* OA222x* AO32x* AO33x* OA33x* OA211x*
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFLQ* DHL* DLL* SDF* ICG* $(ACCESS_LIMITED)
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export TIE_LOW := TIELOx1_ASAP7_75t_L L
export BUFFER := BUFx2_ASAP7_75t_L A Y
export SLVT_MAX_PCT := 32
export KEEP_COPIES := *g_copy*copy_address* 32 *g_copy*copy_read* 4 *g_copy*copy_write* 4 *g_copy*copy_beat* 4 \
  *g_copy*copy_needed* 16
SYNTH_SETTINGS := SYNTH_VT SYNTH_CLOCK_PS SYNTH_DRIVER SYNTH_LOAD_FF DONT_USE TIE_HIGH TIE_LOW BUFFER SLVT_MAX_PCT KEEP_COPIES RTL_FILES

# Floorplan
export PLACE_VT := LVT SLVT
export PLACE_LIBS := $(foreach vt,$(PLACE_VT),$(call vt_libs,$(vt),SS))
export FAST_LIBS := $(foreach vt,$(PLACE_VT),$(call vt_libs,$(vt),FF))
export STD_LEFS := $(foreach vt,$(PLACE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
export SITE := asap7sc7p5t
# Outline fixed at RTL freeze: 1.6:1 at 48% of the synthesized area of 23418b4, a die of 251.64 x 159.30 um.
# Closure may not grow it, so the core no longer follows the synthesized area.
export CORE_WIDTH := 247.32
export CORE_HEIGHT := 154.98
export CORE_MARGIN := 2.16
export PAIR_CHANNEL := 12
export MACRO_HALO := 2
export TAG_INSET := 20
export ROW_MIN_WIDTH := 14
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5
FLOORPLAN_SETTINGS := PLACE_VT CORE_WIDTH CORE_HEIGHT CORE_MARGIN PAIR_CHANNEL MACRO_HALO TAG_INSET ROW_MIN_WIDTH TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MACRO_CLOCK_BUFFER MACRO_CLOCK_PIN DETAIL_PADDING

# Scan
export SCAN_CHAINS_CLK := 15
export SCAN_CHAINS_AXI := 1
export SCAN_SKIP := stage_first stage_second
SCAN_SETTINGS := SCAN_CHAINS_CLK SCAN_CHAINS_AXI SCAN_SKIP

# Placement
export PLACE_DENSITY := 0.62
export GLOBAL_PADDING := 2
export DETAIL_PADDING := 1
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
# Spare cells
# Each group holds 31 spare cells, so the four groups nearest a fix give 24 XNOR2, 24 NAND2 and 24 NOR2.
# A 28-bit equality compare in XNOR form therefore takes a fifth group, or the XOR2 cells in inverted sense.
export SPARE_PREFIX := spare
export SPARE_GROUPS := 32
export SPARE_MIX := INVx2_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 6 NOR2x1_ASAP7_75t_L 6 AOI21x1_ASAP7_75t_L 1 \
  OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 2 XNOR2x1_ASAP7_75t_L 6 \
  BUFx4_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
export SPARE_TIE := TIELOx1_ASAP7_75t_L
export SPARE_TIE_FANOUT := 16
export SPARE_CLOCK := clk
# Farthest logic cell, in um, from the centre of its nearest spare group
export SPARE_REACH_UM := 30
SPARE_SETTINGS := SPARE_PREFIX SPARE_GROUPS SPARE_MIX SPARE_TIE SPARE_TIE_FANOUT SPARE_CLOCK

PLACE_SETTINGS := $(SPARE_SETTINGS) PLACE_DENSITY GLOBAL_PADDING DETAIL_PADDING MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLVT_MAX_PCT DONT_USE $(SCAN_SETTINGS)

# Clock tree
export CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CLOCK_BUFFERS := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER := M5
export MACRO_CLOCK_PIN := clk
export CLOCK_DELAY_BUFFER := BUFx8_ASAP7_75t_L
# Buffer of each tag way's clock pin. A data bank's pin is driven by its clock gate from the RTL instead.
export MACRO_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_GAP := 3
# Farthest leaf driver, in um, from which an SRAM clock buffer or bank clock gate takes its input without a feed buffer
export MACRO_CLOCK_FEED_DISTANCE := 20
# Feed buffer at the band's edge that drives the clock gates of a pair of data banks. A gate's clock pin takes
# 5.7 fF against the 1.2 fF of the BUFx12 that it replaced, and behind a BUFx12 feed the gated pins arrived 2.3 to
# 3.3 ps later than the BUFx12's at SS and FF. A BUFx16f feed brings them within 1 ps at FF and 2.7 ps early at SS.
export MACRO_CLOCK_FEED_BUFFER := BUFx16f_ASAP7_75t_L
# Farthest centre of a leaf buffer's registers, in um, before the buffer is moved onto it
export CLOCK_LEAF_REACH := 40
# Farthest register, in um, from its clock net's driver before it is given a leaf buffer of its own
export CLOCK_SINK_REACH := 80
# Delay of one clock delay stage at SS, as full-4's axi_clk chain measured it
export CLOCK_STAGE_PS := 23.2
# Widest half-perimeter, in um, of the registers under one clock gate before the gate is copied per group
export CLOCK_GATE_SPAN := 120
# Widest group of clock gate clock pins under one tree buffer, in um, as wide as the register groups
export CLOCK_GATE_CLUSTER_DIAMETER := 50
export HOLD_MARGIN_PS := 15
export MAX_DISPLACEMENT := 60
export SETUP_MARGIN_PS := 0
# Leave HB4xp67 out, whose 98 ps at SS for the hold that FF needs took most of a south input's setup time
# in the trial at 800 ps, two of them on l2_fill_data[3]
export HOLD_BUFFERS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
CTS_SETTINGS := SPARE_PREFIX DETAIL_PADDING CLOCK_LEAF_REACH CLOCK_STAGE_PS CLOCK_GATE_SPAN CLOCK_GATE_CLUSTER_DIAMETER CLOCK_SINK_REACH MACRO_CLOCK_BUFFER MACRO_CLOCK_BUFFER_GAP MACRO_CLOCK_FEED_DISTANCE MACRO_CLOCK_FEED_BUFFER SLVT_MAX_PCT DONT_USE MAX_DISPLACEMENT CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_WIRE_LAYER MACRO_CLOCK_PIN CLOCK_DELAY_BUFFER HOLD_MARGIN_PS SETUP_MARGIN_PS HOLD_BUFFERS FAST_LIBS

# Routing
export MIN_CLOCK_LAYER := M4
# Take more of M2 and M3 from global routing than of the upper layers. Detailed routing left most of its
# violations on M2 and M3, and this moves 45% of the M2 demand and 28% of the M3 demand upwards.
export ROUTING_ADJUSTMENT := M2 0.6 M3 0.5 M4 0.3 M5 0.15 M6 0.15 M7 0.15
# Let the router run its passes until no violation is left, up to the router's own limit of 64.
export DETAIL_ROUTE_ITERATIONS := 64
export ANTENNA_ROUNDS := 3
export FILL_CELLS := $(foreach vt,$(PLACE_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(subst VT,,$(vt))))
# Slew and capacitance margins, in percent, of the repair on global-route wires
export GROUTE_SLEW_MARGIN := 25
export GROUTE_CAP_MARGIN := 10
# Hold allowance, in ps, on top of the margin for registers right after an input, the cells that pad them, least
# delay first, and the setup slack at SS that a padded register must keep. spin-1's single HB4xp67 took 197 ps
# at SS from l2_fill_data[430] and left it 0.9 ps short of setup at 889 ps.
export INPUT_HOLD_ALLOWANCE_PS := 15
export INPUT_HOLD_CELLS := BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
export INPUT_HOLD_SETUP_GUARD_PS := 10
# Cells in a chain before one register. With the input nets kept out of hold repair, one HB3xp67 left 747 of
# 898 padded registers short of the margin at FF in speed-3. Chains of three in speed-4 left 119 short with
# 1,673 cells and the stage ended at -377.4 ps at SS, one cell in speed-5 left 619 short and ended at
# -235.1 ps, both through the same crossbar path, so the chain stays at one cell, the better of the two.
export INPUT_HOLD_MAX_CELLS := 1
GROUTE_SETTINGS := INPUT_HOLD_ALLOWANCE_PS INPUT_HOLD_CELLS INPUT_HOLD_SETUP_GUARD_PS INPUT_HOLD_MAX_CELLS DETAIL_PADDING MAX_DISPLACEMENT MIN_CLOCK_LAYER ROUTING_ADJUSTMENT FILL_CELLS DONT_USE HOLD_BUFFERS SETUP_MARGIN_PS HOLD_MARGIN_PS GROUTE_SLEW_MARGIN GROUTE_CAP_MARGIN
ROUTE_SETTINGS := ROUTE_THREADS ANTENNA_ROUNDS DETAIL_ROUTE_ITERATIONS MIN_CLOCK_LAYER

# Slew repair on the extracted route
# The library's slew limit, in ps, and the margin under it, in percent, of the loads that get a buffer of their
# own before the block is routed again. Loads of one net farther apart than the span, in um, get one each.
export SLEW_LIMIT_PS := 320
export SLEW_REPAIR_MARGIN := 10
# Loads on a net, and margin in percent, from which the slew stage holds the net to the lower target
export SLEW_FANOUT_LOADS := 32
export SLEW_FANOUT_MARGIN := 25
export SLEW_GROUP_SPAN_UM := 60
# Share of the target, in percent, over which the other loads of a net to be split are taken with it
export SLEW_COMPANION_PCT := 50
export SLEW_BUFFER := BUFx8_ASAP7_75t_L
# Register clock pin slew at SS, in ps, above which the slew stage gives the pins a leaf buffer of their own. It is
# sign-off's 60 ps at TT less 10%, judged at SS, where the pins are slower: crossbar slice 15's slowest pin read
# 93.3 ps at SS on speed-7's route and 88.9 ps at TT at sign-off of 2d3ec9b's final database.
export CLOCK_SLEW_TARGET_PS := 54
# Window around the mean clock arrival, in percent of the period, within which sign-off holds port registers.
# The slew stage moves late port registers up the tree and reports those left outside it.
export PORT_SKEW_WINDOW_PCT := 5
SLEW_SETTINGS := CLOCK_SLEW_TARGET_PS PORT_SKEW_WINDOW_PCT HOLD_BUFFERS HOLD_MARGIN_PS SLEW_LIMIT_PS SLEW_REPAIR_MARGIN SLEW_FANOUT_LOADS SLEW_FANOUT_MARGIN SLEW_GROUP_SPAN_UM SLEW_COMPANION_PCT SLEW_BUFFER ECO_SETUP_GUARD_PS RCX_RULES DETAIL_PADDING MAX_DISPLACEMENT FILL_CELLS DONT_USE CLOCK_WIRE_LAYER ROUTING_ADJUSTMENT ROUTE_THREADS DETAIL_ROUTE_ITERATIONS MIN_CLOCK_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Route check after detailed routing, with rounds of new routes for the nets under its markers
export REROUTE_ROUNDS := 2
export REROUTE_TILE_UM := 40
export REROUTE_MARKER_TYPES := Short {Metal Spacing}
# Router passes of each round. Its first pass routes the nets taken off, and later passes only churn on the
# checker's own markers over the whole die: full-13's first round held 770 after passes 0 and 1, 10 minutes each.
export REROUTE_ITERATIONS := 1
REROUTE_SETTINGS := REROUTE_ITERATIONS REROUTE_MARKER_TYPES REROUTE_TILE_UM REROUTE_ROUNDS ROUTING_ADJUSTMENT ROUTE_THREADS DETAIL_ROUTE_ITERATIONS MIN_CLOCK_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Leakage recovery on the routed database
# Each cell that keeps slack steps up one threshold voltage in its own footprint (SLVT to LVT, LVT to RVT), so every
# wire stands. The stage and every reader after it take the final views, which add RVT to the flow's own.
export FINAL_VT := $(PLACE_VT) RVT
export FINAL_LIBS := $(foreach vt,$(FINAL_VT),$(call vt_libs,$(vt),SS))
export FINAL_FAST_LIBS := $(foreach vt,$(FINAL_VT),$(call vt_libs,$(vt),FF))
export FINAL_LEFS := $(foreach vt,$(FINAL_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
export RECOVER_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export RECOVER_SLOW_LIBS := $(call vt_libs,RVT,SS)
export RECOVER_FAST_LIBS := $(call vt_libs,RVT,FF)
# Setup slack at SS, on sign-off's timer, that every path through a swapped cell keeps
export RECOVER_SIGNOFF_GUARD_PS := 35
# Sign-off's setup slack at SS less the stage's own, the least over the 500 worst endpoints of full-16's final
# database (make recover-offset). 431 of them agreed to 0.01 ps, and the port paths differed by 1.46 ps either
# way, the inputs optimistic, so the stage's guard is the sign-off guard plus 1.5 ps.
export RECOVER_TIMER_OFFSET_PS := -1.5
export RECOVER_OFFSET_ENDPOINTS := 500
# Margins above the guard, in ps, of the rounds of swaps, largest first, the parts of each round, and the
# times that a swap may cross the guard and be reverted before it is refused
export RECOVER_ROUND_MARGINS_PS := 200 120 80 50 30 20 12 6 0
export RECOVER_ROUND_PARTS := 4
export RECOVER_TRIES := 2
# Keep the cells whose RVT twin has other arcs at FF than at SS. With both corners in one session the timer
# warns (STA-1111) that it finds the FF arcs of these twins in no SS arc, so their fast-corner timing is unsure.
export RECOVER_KEEP_MASTERS := XOR2*_R XNOR2*_R HAxp5*_R
RECOVER_SETTINGS := FINAL_LIBS FINAL_FAST_LIBS FINAL_LEFS RECOVER_LEF RECOVER_SLOW_LIBS RECOVER_FAST_LIBS RECOVER_SIGNOFF_GUARD_PS RECOVER_TIMER_OFFSET_PS RECOVER_ROUND_MARGINS_PS RECOVER_ROUND_PARTS RECOVER_TRIES RECOVER_KEEP_MASTERS SLEW_LIMIT_PS SLEW_REPAIR_MARGIN DATA_MACRO TAG_MACRO THREADS RCX_RULES

# Timing ECO on the routed database
# Repair by threshold-voltage swaps alone, which keep every footprint and pin, so the routed wires stand.
# The swaps left speed-9 at -53.2 ps of setup at SS. The reroute ECO (ECO_MOVES = reroute: new buffers and
# resized cells, then the router again on the changed nets) read -23.7 ps on speed-9's recovered database
# before its route, and its route had not ended when this was set, so it has not been signed off.
export ECO_MOVES := swap
# Sign-off read full-7's worst fast-corner hold path 6 ps below the ECO's own extraction, so the margin covers it
export ECO_HOLD_MARGIN_PS := 12
# Least setup slack, at SS, that a cell keeps before a hold swap slows it
export ECO_SETUP_GUARD_PS := 30
# Hold slack, in ps beyond the ECO's hold margin, that a cell must keep before it is sped up for setup or slew
export ECO_SPEED_HOLD_GUARD_PS := 15
# Largest difference, in ps, between the stage's setup slack at SS and the recovery stage's on the same
# database, or sign-off's on the final one, over the worst RECOVER_OFFSET_ENDPOINTS endpoints
export ECO_TIMER_AGREEMENT_PS := 2
ECO_SETTINGS := ECO_TIMER_AGREEMENT_PS RECOVER_OFFSET_ENDPOINTS FINAL_LIBS FINAL_FAST_LIBS RECOVER_KEEP_MASTERS FINAL_FILL_CELLS ECO_MOVES ECO_SETUP_GUARD_PS ECO_SPEED_HOLD_GUARD_PS MACRO_CLOCK_BUFFER MACRO_CLOCK_BUFFER_GAP MACRO_CLOCK_FEED_DISTANCE MACRO_CLOCK_FEED_BUFFER MACRO_CLOCK_PIN DETAIL_PADDING SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS MAX_DISPLACEMENT HOLD_BUFFERS DONT_USE FILL_CELLS RCX_RULES CLOCK_WIRE_LAYER MIN_CLOCK_LAYER THREADS ROUTE_THREADS ANTENNA_ROUNDS DETAIL_ROUTE_ITERATIONS DATA_MACRO TAG_MACRO

# Final views, from the routed database or from the timing ECO on it
export FINAL_SOURCE := eco
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export STD_GDS := $(foreach vt,$(FINAL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
# Fillers placed after routing, in the reserved SRAM clock sites and around the ECO's buffers, so only those
# with no shape but the rails, at every threshold voltage of the final views, since the placer gives a gap the
# implant of its left neighbour and stops (DPL-0050) when no filler has it
export FINAL_FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
FINAL_SETTINGS := FINAL_LIBS FINAL_FAST_LIBS FINAL_LEFS FINAL_FILL_CELLS FINAL_SOURCE RCX_RULES STD_GDS FILL_CELLS TAP_CELL
