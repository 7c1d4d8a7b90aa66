# =============================================================================
# config.mk : OpenROAD-flow-scripts settings of srl
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM          = asap7
export DESIGN_NAME       = srl
export DESIGN_NICKNAME   = srl
export WORK_HOME        ?= $(PROJECT_DIR)/build/flow

RTL_FILES               := $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(PROJECT_DIR)/rtl/files.f)
export VERILOG_FILES     = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE          = $(PROJECT_DIR)/constraints/srl_func.sdc

# The functional SDC again after the clock tree, and the shift SDC for reports
export SRL_FUNC_SDC      = $(PROJECT_DIR)/constraints/srl_func.sdc
export SRL_SHIFT_SDC     = $(PROJECT_DIR)/constraints/srl_shift.sdc

# The flow times shift paths too, so scan_en stays free of case analysis
export SCAN_EN_FREE      = 1

# -----------------------------------------------------------------------------
# RAM macros
# -----------------------------------------------------------------------------

RAM_NAMES                = fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS   = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS   = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# The register file ships no layout, so its GDS cell stays empty
export GDS_ALLOW_EMPTY   = fake.*

# -----------------------------------------------------------------------------
# Corners and cells
# -----------------------------------------------------------------------------

export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT gives the flops and clock buffers, RVT the port driver of the SDC
export ASAP7_USE_VT      = LVT RVT SLVT

# DONT_USE_CELLS is set on make's command line (flow.mk), since the
# platform overwrites it here.

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# The SDC sets its period through a variable, which the flow cannot parse
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline from the synthesized netlist (floorplan.tcl), at the plan's 52 %.
# The frozen floorplan overflowed global routing there by 42,176 (run 8).
# With the return chains held with their banks (SRL_RETURN_REGIONS), bank
# channels of 8 um, one site of padding in global placement and in
# legalization, and the clock gates split (SRL_CLOCK_GATE_SPAN), the first
# global route ended without overflow (att7). No 52 % layout is yet routed
# with timing; the last one that was, clean3, stood at 35 % (34.8 %)
# (runs/outline52.rst).
export SRL_CORE_UTILIZATION    = 52
export SRL_ASPECT_RATIO        = 4
export SRL_CORE_MARGIN         = 2.16
export SRL_MACRO_HALO          = 2
# Bank channels of 8 um widen the spine by 24 um against 14 (att4)
export SRL_BANK_CHANNEL        = 8
export SRL_INDEX_CHANNEL       = 10
# Index RAM pin edges: two facing pairs, or all four facing west (macros.tcl)
export SRL_INDEX_PINS          ?= facing

# Window slots with their banks in the channels, and each window side's
# other logic in a strip of the band over its banks at this density
# (macros.tcl). Off: at 52 % neither lowered the crossing at the spine
# edges (runs/outline52.rst).
export SRL_WINDOW_REGIONS      ?= 0
export SRL_WINDOW_DENSITY      ?= 0.6

# Return chain cells with their banks in the channels (macros.tcl). Flat
# synthesis merged results of both sides in one gate (an OA22 of banks 1
# and 6), so the chains keep their own modules for this.
export SRL_RETURN_REGIONS      ?= 1
# The index RAMs' write logic in a region of its own ({x0 y0 x1 y1} um, empty
# for none) up to so many levels back from their pins (macros.tcl)
export SRL_INDEX_WRITE_REGION  ?=
export SRL_INDEX_WRITE_LEVELS  ?= 4
RETURN_CHAINS            = gen_return[0].gen_side[0] gen_return[0].gen_side[1] \
                           gen_return[1].gen_side[0] gen_return[1].gen_side[1] \
                           gen_drain_return[0] gen_drain_return[1]
ifeq ($(SRL_RETURN_REGIONS),1)
export SYNTH_KEEP_MODULES = $(foreach chain,$(RETURN_CHAINS),srl_return_tree$$srl.$(chain).u_return)
endif

export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl

# Synthesis buffers go at the floorplan. Setup repair waits for the
# placed wires (place_repair.tcl), since a repair without them took
# 7 minutes and left the same logic-depth misses.
export REMOVE_ABC_BUFFERS      = 1

# Scan flops in place of plain ones
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl

# Macros by the plan's rules, and rows kept clear of their halos
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2

export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            = $(FLOW_DIR)/floorplan_check.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL    = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY           = 0.66

# At 66 % the spine's cells stood at 55 to 79 % of the free area after the
# tree, with the bands over the bank RAMs empty, and detailed routing of run
# full2 left 65,663 violations after its first iteration, most of them on
# M2 to M4 in the spine. Two sites of padding in global placement and one in
# legalization spread the spine to 40 to 55 % and into those bands; global
# routing then ended without overflow in 23 minutes (run pad1). A density
# of 50 % alone spread it as far, but global routing took 43 minutes
# (run dens2).
#
# At 52 % two sites in global placement filled the top level to 92 % (u52);
# one site is used. With one site in legalization the first global route
# of the split clock gates' tree ended without overflow (att7), where
# without it it stalled at 2 (att6); it legalized the tree's 2,696 hold
# buffers. It did not change the detailed route's violations (att7d
# against att4d, runs/outline52.rst, section 10).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Keep-out cells can thin global placement in given spots (place_spots.tcl,
# global_place.tcl): SRL_PLACE_SPOTS is a list of {x0 y0 x1 y1 coverage}
# in um. On att12, 2,418 of the route's 2,767 violations
# after iteration 10 stood in x 100 to 130, y 20 to 60 um, between log bank
# 3 and index RAM 0, where global placement had packed wide AND-OR cells
# (OA33x2, OA222x2, OA22x2) on select nets of 20 to 40 loads: 16 to 17
# signal pins per um2 against 13 to 14 elsewhere in the spine, at the same
# cell area. Run att14 kept 45% of each row out there ({104 26 124 58 0.45}
# {124 38 133 58 0.45}): 9 pins per um2 in the spot, but the first global
# route took 19 minutes with setup at -659.8 ps where att13's, on the same
# floorplan without them, took 7.5 with -352.0 ps, and its first repair left
# -246.6 ps against att13's -27.5 (runs/outline52.rst, section 16). At 25%
# (att16) the packed cells moved south of the boxes, and the first route
# read -795.3 ps (section 17).
export PRE_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/global_place.tcl

# The box covers spot A, index RAMs 0 to 2 and the channel between
# RAMs 0 and 1 at 25%, so that the index write logic spreads over the middle
# of the spine (run w2, section 18).
export SRL_PLACE_SPOTS        ?= {98 2 165 62 0.25}
export SRL_PLACE_SPOT_CELL     = DECAPx10_ASAP7_75t_R

# The routability loop did not reach its target within a 9-minute global
# placement, which the CI budget cannot hold. Congestion is judged at
# global routing instead. At 52% it inflated the cells of the congested
# tiles into a target density of 0.87, and the first route ended with 669
# overflows after 50 extra iterations and setup -759.3 ps, where att13's
# had none after 14 and -352.0 ps (att15, runs/outline52.rst, section 17).
export GPL_ROUTABILITY_DRIVEN  = 0

# Scan chains by location
export SRL_SCAN_CHAINS         = 20
export SRL_SCAN_CHAIN_LENGTH   = 500
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl

# Bank regions go before legalization (detail_place.tcl)
export PRE_DETAIL_PLACE_TCL    = $(FLOW_DIR)/detail_place.tcl

# Setup repair on the placed wires
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/place_repair.tcl

export SKIP_REPORT_METRICS     = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The trunk carries clk from its east pin to the spine, and the RAM clock
# pins stay off the tree builder (clock_trunk.tcl). They are hung on the
# register tree after it, and aclk is delayed to the mean of clk (cts.tcl).
# The tree builder leaves alone a net that one of its own buffer cells
# drives, so the trunk takes another cell.
export PRE_CTS_TCL             = $(FLOW_DIR)/clock_trunk.tcl
export SRL_CLOCK_TRUNK_CELL    = BUFx16f_ASAP7_75t_L
export SRL_CLOCK_TRUNK_STEP    = 60
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
export SRL_CLOCK_GATE_CELL     = ICGx4_ASAP7_75t_L

# Clock gates whose registers span more than this in x, in um, are copied
# for each group of registers (clock_gate_split.tcl); 0 copies none.
export SRL_CLOCK_GATE_SPAN    ?= 60
export SRL_CLOCK_RAM_CELL      = BUFx12_ASAP7_75t_L

# Clusters sized by the buffer's load limit held 30 registers and more,
# and the leaf delays spread by 70 ps. Repeaters every 40 um took 13 ps
# off the latest register.
export CTS_CLUSTER_SIZE        = 16
export CTS_CLUSTER_DIAMETER    = 20
export CTS_BUF_DISTANCE        = 40
# aclk's delay at its pin (aclk_delay.tcl)
export SRL_CLOCK_DELAY_CELL    = BUFx12_ASAP7_75t_L
export SRL_CLOCK_DELAY_LIMIT   = 40
export SRL_CLOCK_GATE_DELAY_CELL = BUFx4_ASAP7_75t_L
export SRL_CLOCK_GATE_TOLERANCE  = 10

# The ECO splits clock leaves whose registers spread wider than this, in um
# (clock_split.tcl). Under the clock gates the tree builder left leaves of
# a few registers spread over up to 120 um (runs/grt1.rst, section 11).
export SRL_CLOCK_SPLIT_SPAN      = 40

export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export SRL_CTS_REPAIR_TNS      = 0
export HOLD_SLACK_MARGIN       = 10

# Hold repair after the tree stalled near 4,900 buffers with 6,400 ps of
# negative hold slack left, most of it on scan inputs. It stops at 10 % of
# the instances, and global routing repairs the rest.
export SRL_HOLD_BUFFER_PERCENT = 10

# The kit's hold cells, which the platform bars with its other *xp* cells,
# are freed for hold repair alone (hold_cells.tcl).
export SRL_HOLD_CELLS         ?= HB*xp67_ASAP7_75t_*

# Setup repair after the tree and at global routing uses the moves that
# converged at placement (run 3), on the worst tenth of the endpoints.
export SETUP_MOVE_SEQUENCE     = unbuffer,sizeup,swap,vt_swap
export TNS_END_PERCENT         = 10
export SKIP_LAST_GASP          = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Layer adjustments of M2 and M3 on the global routes (fastroute.tcl)
export SRL_GRT_M2_ADJUSTMENT  ?= 0.25
export SRL_GRT_M3_ADJUSTMENT  ?= 0.15

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export FASTROUTE_TCL           = $(FLOW_DIR)/fastroute.tcl

# The floorplan stores the capacities. Global routing reads them again,
# with the clock rules (global_route.tcl), so that a change reruns routing.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route.tcl

# Slew, capacitance, setup and hold are repaired on the global routes,
# ahead of detailed routing. Without it (run pad1) the routed layout missed
# hold by 72.7 ps at FF and setup by 311.7 ps at SS, and the ECO that
# repaired them on the routed layout added 4,491 hold buffers, whose
# detailed route became a whole new route. The flow's own repair
# (SKIP_INCREMENTAL_REPAIR = 0) ends with an incremental route that did not
# end after the hold repair (runs grt1 and grid3), so the repair is the
# project's own hook, which routes the whole block again after it.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_repair.tcl

# Hold margin on the global routes (global_route.tcl). The tree stage's
# margin of 10 ps on placed wires left -72.7 ps at FF once routed (pad1),
# where the clock's routed arrival was 120 ps later than its estimate. At
# 20 ps the repair took 60 minutes on 4,144 endpoints and added 2.4 % of
# cell area (run grid4); at 10 ps, 23 minutes on 1,394 endpoints and 0.9 %
# (run grid5), each leaving -5.3 ps. At 52 % a margin of 10 ps took 3,057
# buffers (1.8 % of cell area) on att7's first route, and none took about
# 1,800 (1.2 %, att7t), whose new route settled faster (723 overflows after
# 10 iterations, against 983). The estimate on the global routes reads the
# clock later than routed (estimate_rc.tcl), so hold is left to the repair
# on the routed layout.
export SRL_GRT_HOLD_MARGIN     = 0

# Wire resistance and capacitance of M3 to M7 for the estimates on the
# global routes (estimate_rc.tcl), as a factor on the platform's values.
# On run clean3's last global routes the flow read setup -38.2 ps at SS,
# and the routed layout -178.7 ps on the same netlist and placement: the
# extraction gives 19 to 31 % more capacitance per um than the platform on
# M3 to M7, twice the vias, and longer branches to the far sinks of wide
# nets. At 1.3 the same global routes read -168.9 ps, and 87 of the 100
# worst routed endpoints within 25 ps (runs/correlation.rst).
export SRL_GRT_RC_SCALE        = 1.3

# Leaf clock nets at twice the width on the global routes (global_route.tcl).
# Off at 52 %: att9's first route took the same course with the rule (530,
# 341, 241 and 204 overflows after iterations 20 to 35) and without it
# (534, 339, 232, 99), and with the rule the router gives it up on one net
# after 50 iterations (GRT-0273) and routes the block again. Detailed
# routing clears the rule anyway (detail_route.tcl).
export SRL_CLOCK_LEAF_RULE    ?= 0

# Iterations of the repair's own incremental routes, which may end
# congested, since a whole new route follows each repair
# (global_route_repair.tcl)
export SRL_GRT_REPAIR_ITERATIONS ?= 5

# Iterations of every whole global route. With the flow's 30, the first
# route of the split clock gates' tree ended with 2 overflows on M4 and
# stopped (GRT-0116, run att6), where att4 had gone on to a second round
# only because the router gave up a leaf rule.
#
# At 52 % the first routes of att9 and att10 settled at 10 to 19 overflows
# of one track after 45 to 50 iterations, over index RAM 0 and at the
# spine's north-east corner, and att9's ended with 14, which stopped the
# flow (GRT-0116). Every whole route therefore ends with the congestion it
# has left (-allow_congestion), and its log reports it. Detailed routing
# takes a few overflows among the violations that it already meets there.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 50 -congestion_report_iter_step 5 -allow_congestion -verbose

# No antenna repair on the global routes: the kit has no diode cell
# (GRT-0246), and the call cleared the router's permission to end
# congested, so that the estimate after it stopped (EST-0005, att9).
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Sites of padding when the repair's new and resized cells are legalized
# (global_route_round.tcl). With the placement's one site, legalization
# after att7's repair moved cells by up to 30.9 um and added 7% to the
# wirelength, and the new route read 10,662, 10,021 and 9,870 overflows
# after iterations 5, 10 and 15 (att7r). With none it moved them by up to
# 18.8 um and added 1 %, and the new route read 1,351, 983 and 892 (att7s).
export SRL_GRT_REPAIR_PADDING  = 0

# Rounds of repair and new route on the global routes
# (global_route_repair.tcl). On run grid5 the new route after one repair
# read setup -106.1 ps and hold -30.6 ps, and after a second -27.3 and
# -19.5 ps (runs/grt1.rst, section 14).
# At 52 % a round took about an hour on att9, most of it the new route, so
# one round was made. Since the kit's hold cells (att12) a whole route takes
# about 8 minutes and a repair about 6, and att12's new route after one
# repair read setup -297.3 ps and hold -77.3 ps, so two rounds are made,
# and detailed routing starts from the second new route.
export SRL_GRT_ROUNDS          = 2

# Margins of the repair's slew and capacitance fixes on the global routes,
# in percent of the library's limits (global_route_repair.tcl)
export SRL_GRT_SLEW_MARGIN     = 20
export SRL_GRT_CAP_MARGIN      = 10

# Layer adjustment of M4 and M6 for the new routes after the repairs
# (global_route_repair.tcl); the first route keeps fastroute.tcl's 0.15.
export SRL_GRT_REROUTE_ADJUSTMENT = 0.10

# The clock leaf rule comes off before detailed routing (detail_route.tcl):
# with it, detailed routing had twice the violations and took twice as
# long (run grid5r2).
export PRE_DETAIL_ROUTE_TCL    = $(FLOW_DIR)/detail_route.tcl

# Detailed routing of run full1 was at 1,383 violations in iteration 11
# after two hours, then worked on one thread for 50 minutes without ending.
# A first full pass must reach the final database, so routing stops after
# iteration 16 and what it leaves is counted by sign-off's DRC.
# At 52 % an iteration takes 12 to 24 minutes on 14 threads, and after
# five of them about 16,000 violations were left (att7d), so routing stops
# after iteration 10.
export DETAILED_ROUTE_END_ITERATION = 10


# M8 and M9 carry only the grid, and need resistance for the flow's reports
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/layer_rc.tcl
