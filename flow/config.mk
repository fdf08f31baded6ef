export DESIGN_NAME     = rtr_top
export DESIGN_NICKNAME = rtr
export PLATFORM        = ihp-sg13g2

RTR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export RTR_FLOW_DIR = $(RTR_ROOT)/flow

# sources
export VERILOG_FILES ?= $(RTR_ROOT)/rtl/rtr_pkg.sv $(filter-out %/rtr_pkg.sv,$(sort $(wildcard $(RTR_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(RTR_ROOT)/constraints/func.sdc
export RTR_SDC_FILE = $(SDC_FILE)

# shared buffer macro
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export RTR_SRAM_MASTER = $(SRAM_NAME)
export ADDITIONAL_LEFS      += $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       += $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS      += $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  += $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# corners: setup is signed off at slow, hold at every corner. The flow's sessions load the slow corner only: with
# several corners in one session a divided clock gets the slow corner's latency up to its divider at the fast corner
# too, and the tree step's repair then put delay chains on core_clk to tx_clk paths that sign-off, one corner at a
# time, does not ask for (run 012, trial f2). Hold at the fast corner is repaired after the tree, and at the fast and
# typical corners after global routing, each in a session of its own (flow/hold_corner.tcl, make cts and make route).
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(RTR_FLOW_DIR)/synth.tcl
export RTR_SCAN_EN_FREE = 1

# floorplan: core from the first synthesis, die about 10 um larger on every side (on the site and row grid)
export RTR_CORE_WIDTH  = 1920.48
export RTR_CORE_HEIGHT = 2226.42
export RTR_MARGIN_X = 10.08
export RTR_MARGIN_Y = 11.34
export CORE_AREA = $(shell awk 'BEGIN { print $(RTR_MARGIN_X), $(RTR_MARGIN_Y), $(RTR_MARGIN_X) + $(RTR_CORE_WIDTH), $(RTR_MARGIN_Y) + $(RTR_CORE_HEIGHT) }')
export DIE_AREA  = $(shell awk 'BEGIN { print 0, 0, 2 * $(RTR_MARGIN_X) + $(RTR_CORE_WIDTH), 2 * $(RTR_MARGIN_Y) + $(RTR_CORE_HEIGHT) }')
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(RTR_FLOW_DIR)/make_tracks.tcl
export MACRO_PLACEMENT_TCL = $(RTR_FLOW_DIR)/macro_place.tcl
# pin channel height between the SRAMs of a pair, and the least width of the switch strip west of the column (um).
# Each channel carries about 250 nets west to its mouth, and nothing leaves it over the SRAMs. At 70 um global
# routing overflowed (total 4,620 in run 009's trial t6), at 110 um it routed (11, trial t3). The strip takes the
# width that its cells need at the fence density: at 300 um, routing overflowed more (run 008).
export RTR_CHANNEL_UM ?= 110
export RTR_STRIP_UM ?= 0
export POST_MACRO_PLACE_TCL = $(RTR_FLOW_DIR)/pins.tcl
export PRE_TAPCELL_TCL = $(RTR_FLOW_DIR)/regions.tcl
export PDN_TCL = $(RTR_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(RTR_FLOW_DIR)/post_pdn.tcl
export POST_FLOORPLAN_TCL = $(RTR_FLOW_DIR)/post_floorplan.tcl
# wire and via parasitics of every estimate, fitted to sign-off's extraction (flow/layer_rc.tcl); the platform's file
# read setup on global routing 0.53 ns more optimistic than sign-off at the median endpoint (run 019)
export LAYER_PARASITICS_FILE = $(RTR_FLOW_DIR)/layer_rc.tcl
# the flow's own sessions time the slow corner only, so their wire capacitance is the slow corner's
export RTR_WIRE_CORNER = slow
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement: density and cell padding (flow/padding.mk)
include $(RTR_FLOW_DIR)/padding.mk
export PLACE_DENSITY = $(RTR_PLACE_DENSITY)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = $(RTR_CELL_PAD)
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = $(RTR_CELL_PAD)
# timing-driven placement stopped with RSZ-2008 (wire step options empty) while rebuffering a reset net when the
# placer kept its resizing above the overflow it reached; it converges when every virtual resize is undone
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
# Routability-driven placement is off. With it, the placer inflated the cells of the areas that its own congestion
# estimate flagged by 48.5% and raised the target density from 0.55 to 0.871 everywhere to make room for them, so the
# areas that the estimate did not flag packed tighter: in run 017's pass p6 the slot table's body at x 680 to 860 um,
# y 1,300 to 1,500 um stood at 75% after global placement and 96-97% after the tree and global routing, and detailed
# routing left about 2,800 violations there. Without it (trial b2 of run 018, on pass p8's floorplan, 3 threads), every
# 80 um tile stayed at or below 83% after global routing (p8: 59 tiles at 85% or more, up to 105%), the same box
# stood at 71%, global routing had no overflow, and setup after its repair read -0.187 ns, TNS -102.0 ns (p8: -0.500,
# -147.9), although the placed view read -0.556 ns against -0.151 (the local port's output data registers).
export GPL_ROUTABILITY_DRIVEN = 0
# placement stops at 5% overflow, because at 10% it left 164 cells on the SRAMs and in their pin channels
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05 -timing_driven_net_reweight_overflow {30 15}
export PRE_GLOBAL_PLACE_TCL = $(RTR_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(RTR_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(RTR_FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(RTR_FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(RTR_FLOW_DIR)/post_detail_place.tcl
# the placement improver after legalization is off with cell padding: there it left an edge spacing violation that the
# stage's placement check stopped on (DPL-0033, u_buffer/g_bank[6].bank/fault_q), after 3.6% less wirelength
export ENABLE_DPO = $(if $(filter 0,$(RTR_CELL_PAD)),1,0)
# slew limit of the flow (ns), a tenth of the core period, below the kit's 2.5 ns (flow/post_resize.tcl)
export RTR_FLOW_MAX_SLEW ?= 0.75

# clock trees: the kit's fanout limit of 8 binds the leaves. Repeaters every 100 um gave 24 buffers from the pin
# to a gated leaf and 3.7 ns of insertion at the slow corner, over the 2.7 ns budget. At 200 um a register's clock in run 016's
# pass p4 passed 18 to 21 cells after the pin, nearly all sg13g2_buf_16, each 0.12 to 0.18 ns with 0.03 to 0.1 pF of
# load, and read core_clk 3.437 ns (skew 0.844), tx_clk 3.156 ns and the SRAM clock pins 3.301 ns right after the tree
# step. The resizer puts the length at which a repeater starts to cost more than it saves at 1,471 um on this kit
# (RSZ-0065), so the upper levels' repeaters every 200 um only add delay. Repeaters every 500 um, the sinks
# clustered in two levels and the long-wire bound of flow/post_cts.tcl at 1,500 um read 2.748 ns (skew 0.771),
# 2.778 ns and 2.459 ns on the same placement, with setup before the tree's repair at -0.857 ns against -1.233 ns
# (trial t12 in runs/016-padding-pass.rst).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
# The split clock gates (flow/pre_cts.tcl) are the tree's macro sinks, which the builder clusters by four within
# 1.4 mm unless told otherwise: a gate then hung 730 um from its leaf, and core_clk reached 3.54 ns with 0.85 ns of
# skew (run 014, pass p1). Clustered like registers, by eight within 50 um, the tree read 2.84 ns and 0.32 ns (trial
# t3). CTS_ARGS replaces the settings above, so they are repeated.
# The builder takes the gates for macros with an insertion delay of their own, so it gave them a tree apart from the
# registers and delayed that tree to the registers' one with two sg13g2_buf_16 at its root (0.36 ns in trial t12),
# and each rx_clk gate tree with three. The gated registers come later than the others anyway, by the gate's own
# delay, so -no_insertion_delay builds one tree for gates and registers and flow/post_cts.tcl delays the registers.
# The builder's own legalization moved tree buffers that fell on the SRAMs to the column's west edge, up to 600 um
# from their loads, and the latest core_clk registers were behind one at the corner of g_bank[7]'s SRAM (2.70 ns).
# With -no_obstruction_aware the detailed placement takes them to the nearest rows above or below the SRAM
# (2.58 ns on the same placement). With both, and the register buffers sized on the finished tree
# (flow/post_cts.tcl), the flow's placement read core_clk 2.494 ns (skew 0.428), tx_clk 2.629 ns and the SRAM
# clock pins 2.373 ns. On pass p4's placement tx_clk still read 2.775 ns.
# The builder's dummy loads are left out. It hung 1,292 of them on the leaves of run 017's pass p6, 118 in the 60 um in
# front of the pin channels, and without them the tree on the same placement read 2.718 ns and 0.624 ns of skew
# against 2.722 and 0.633 ns (trial c1). With all three options and the buffers of flow/post_cts.tcl, p6's placement
# read core_clk 2.484 ns (skew 0.442), tx_clk 2.623 ns and the SRAM clock pins 2.356 ns (trial c2).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 50 -macro_clustering_size 8 \
	-macro_clustering_max_diameter 50 -sink_clustering_levels 2 -no_insertion_delay -no_obstruction_aware -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RTR_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(RTR_FLOW_DIR)/post_cts.tcl

# metrics reports are skipped: with test_mode selecting clocks ahead of the port budgets' reference pins, report_checks -from does not end
export SKIP_REPORT_METRICS = 1

# repair
export HOLD_SLACK_MARGIN = 0.05
# TNS_END_PERCENT: flow/padding.mk

# routing: setup and hold are repaired on global routing parasitics. On the release pass of run 012 (trial g1) the
# repair took setup in the flow's view from -1.396 to -0.490 ns (TNS -250 to -130 ns) in 5 minutes, with 147 buffers
# and 52 hold cells, and the incremental routing after it ended without overflow. It was skipped while setup missed by
# several ns (runs 007 to 011).
export SKIP_INCREMENTAL_REPAIR = 0
export FASTROUTE_TCL = $(RTR_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(RTR_FLOW_DIR)/pre_grt_stage.tcl
export POST_GLOBAL_ROUTE_TCL = $(RTR_FLOW_DIR)/post_grt.tcl
# 60 extra iterations: with the SRAM diodes, p23's tree database still had 5 Metal5 overflows after 30 in the switch
# strip and routed without overflow after 37 (trials a30 and b60 of run 027)
# the run goes on to detailed routing even if a few global routing edges still overflow, so that one pass reaches
# the GDS and sign-off; the overflow left is in the global routing log and congestion report
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose -allow_congestion

# Antennas are repaired on the global routes first (flow/post_grt.tcl, three rounds), and again after detailed
# routing for what is left. The stock round on the global routes is off (SKIP_ANTENNA_REPAIR) since it takes no ratio
# margin. Repaired after detailed routing only, one round found 479 nets on pass p9's routing (run 018), and the
# router's incremental runs then took its 2,960 violations to 25,729 and 7,018 after five iterations, as in run 017
# (5,259 to 10,599). On the global routes the same kind of round (trial a1 on h3's global routing) found 437 nets,
# took 58 s without overflow and left 21. Run 014 had stopped such rounds after global routing because its
# incremental global routing searched long detours (55 minutes in a second round); that placement was the denser
# one of the routability mode.
export SKIP_ANTENNA_REPAIR = 1
# Up to three rounds after detailed routing, each only while check_antennas still finds a net. After pass p23's one
# round (326 nets, 623 diodes) the routing after it left 18 nets over, 13 of them without a diode of the round, so
# the reroute had made them; sign-off reads what the last round leaves (p22: 16 nets).
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# with a ratio margin (flow/pre_drt.tcl)
export PRE_DETAIL_ROUTE_TCL = $(RTR_FLOW_DIR)/pre_drt.tcl

# Detailed routing stops after its iteration 8, whatever violations are left, so that one pass from a clean checkout
# reaches the GDS and sign-off within a working session. In run 010 (8 threads) pin access took 6 min and
# iterations 0 to 3 left 56,943, 20,234, 19,844 and 960 violations in 23, 19, 19 and 10 min, so the bound of 3 that
# it ran with stopped the router just as it began to converge. What is left stands in sign-off's
# routing and drc checks and in signoff/pending.
export DETAILED_ROUTE_END_ITERATION ?= 8

# finishing: fill only, since decap placed after routing is not clean
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
