RTR_VIEWS = $(RTR_ROOT_DIR)/build/views

# the view scripts read the platform and the kit from the environment; the kit's install path is the default, so
# that a run with a bare environment (CI) finds the SRAM models and extraction rules
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

RTR_OWN = $(RTR_ROOT_DIR)/build/own
RTR_FINAL ?= $(RTR_RESULTS)/6_final
RTR_PIN_ODB ?= $(RTR_RESULTS)/2_floorplan.odb
RTR_CONSTRAINTS ?= $(RTR_ROOT_DIR)/constraints
RTR_MODES = func shift
RTR_OPENROAD = openroad -exit -no_init -threads 4

# corners by the kit's Liberty names. Parasitics are extracted as sign-off extracts them: OpenRCX with the kit's
# pattern rules and the tech LEF's cut resistances, every capacitance scaled by 1.12 at the slow corner and 0.88 at
# the fast one (the C_UNIT of sign-off's SPEFs in build/signoff/rtr/parasitics). The kit's per-corner rules in the
# same folder (ihp-sg13g2.*.magic.rules) give about three times that capacitance on the same wires.
RTR_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RTR_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RTR_RCX_CAP_slow_1p08V_125C = 1.12
RTR_RCX_CAP_typ_1p20V_25C = 1.00
RTR_RCX_CAP_fast_1p32V_m40C = 0.88

VIEW_GDS = $(RTR_VIEWS)/rtr_top.gds
VIEW_LEF = $(RTR_VIEWS)/rtr_top.lef
VIEW_NETLIST = $(RTR_VIEWS)/rtr_top.v
VIEW_SPEF = $(foreach corner,$(RTR_CORNERS),$(RTR_VIEWS)/rtr_top_$(corner).spef)
VIEW_LIB = $(foreach corner,$(RTR_CORNERS),$(RTR_VIEWS)/rtr_top_$(corner).lib)
VIEW_SDC = $(foreach mode,$(RTR_MODES),$(RTR_VIEWS)/rtr_top_$(mode).sdc)
VIEW_PINS = $(RTR_VIEWS)/pin_order.rst

.PHONY: views view_gds view_lef view_netlist view_spef view_lib view_sdc pin_order

# each view read back by the tool that uses it, and each timing model against flat timing of the netlist
RTR_MODEL_MARGIN = 0.05
RTR_GDS_EMPTY = RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)
RTR_VIEW_CHECK = cd $(RTR_ROOT_DIR) && python3 scripts/check_views.py --odb $(RTR_FINAL).odb \
	--sdc $(RTR_CONSTRAINTS)/func.sdc --limits signoff/rtr.limits.toml --corners $(RTR_CORNERS) \
	--macro RM_IHPSG13_2P_256x32_c2_bm_bist --margin $(RTR_MODEL_MARGIN) --untimed 'scan_out*' --allow-empty '$(RTR_GDS_EMPTY)'

views: view_gds view_lef view_netlist view_spef view_lib view_sdc pin_order
	set -o pipefail && $(RTR_VIEW_CHECK) --gds $(VIEW_GDS) --lef $(VIEW_LEF) --netlist $(VIEW_NETLIST) \
		--spef $(VIEW_SPEF) --lib $(VIEW_LIB) --work $(RTR_VIEWS)/check | tee $(RTR_VIEWS)/logs/check_views.log

view_gds: $(VIEW_GDS)
view_lef: $(VIEW_LEF)
view_netlist: $(VIEW_NETLIST)
view_spef: $(VIEW_SPEF)
view_lib: $(VIEW_LIB)
view_sdc: $(VIEW_SDC)
pin_order: $(VIEW_PINS)

$(VIEW_GDS): $(RTR_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_LEF): $(RTR_FINAL).odb
	@mkdir -p $(@D)/logs
	cd $(RTR_ROOT_DIR) && VIEW_KIND=lef VIEW_ODB=$< VIEW_OUTPUT=$@ VIEW_TOP_LAYER=Metal5 \
		$(RTR_OPENROAD) -log $(@D)/logs/lef.log scripts/write_views.tcl

# with supplies as well, in rtr_top_power.v
$(VIEW_NETLIST): $(RTR_FINAL).odb
	@mkdir -p $(@D)/logs
	cd $(RTR_ROOT_DIR) && VIEW_KIND=netlist VIEW_ODB=$< VIEW_OUTPUT=$@ \
		$(RTR_OPENROAD) -log $(@D)/logs/netlist.log scripts/write_views.tcl

$(RTR_VIEWS)/rtr_top_%.spef: $(RTR_FINAL).odb
	@mkdir -p $(@D)/logs
	cd $(RTR_ROOT_DIR) && VIEW_KIND=spef VIEW_ODB=$< VIEW_OUTPUT=$@ VIEW_CORNER=$* VIEW_RCX_RULES=$(RTR_RCX_RULES) VIEW_CAP_FACTOR=$(RTR_RCX_CAP_$*) \
		$(RTR_OPENROAD) -log $(@D)/logs/spef_$*.log scripts/write_views.tcl

# functional mode only; shift is timed at the block
$(RTR_VIEWS)/rtr_top_%.lib: $(RTR_FINAL).odb $(RTR_VIEWS)/rtr_top_%.spef $(RTR_CONSTRAINTS)/func.sdc
	@mkdir -p $(@D)/logs
	cd $(RTR_ROOT_DIR) && VIEW_KIND=lib VIEW_ODB=$< VIEW_OUTPUT=$@ VIEW_CORNER=$* \
		VIEW_SPEF=$(RTR_VIEWS)/rtr_top_$*.spef VIEW_SDC=$(RTR_CONSTRAINTS)/func.sdc \
		$(RTR_OPENROAD) -log $(@D)/logs/lib_$*.log scripts/write_views.tcl

$(RTR_VIEWS)/rtr_top_%.sdc: $(RTR_CONSTRAINTS)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_PINS): $(RTR_PIN_ODB)
	@mkdir -p $(@D)
	cd $(RTR_ROOT_DIR) && $(RTR_OPENROAD) -python scripts/pin_order.py --odb $< --output $@

# the project's own checks on the final layout, one after the other; a
# failing check listed in signoff/pending (hold_typical, hold_share,
# clock_tree, scan_shift, scan_links, xprop, antenna_gds; check_floorplan/ITEM for the
# floorplan items) is reported as pending, and one that passes while listed fails
RTR_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_CHECKS = hold_typical hold_share clock_tree scan_shift scan_links xprop check_floorplan antenna_gds

.PHONY: own_checks $(addprefix own_,$(OWN_CHECKS))

own_checks:
	@mkdir -p $(RTR_OWN); rm -f $(RTR_OWN)/summary.txt; failed=0; \
	for check in $(OWN_CHECKS); do \
		start=$$(date +%s); rm -f $(RTR_OWN)/$$check.rpt; \
		$(MAKE) --no-print-directory -f $(RTR_MAKEFILE) own_$$check > $(RTR_OWN)/$$check.log 2>&1; status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		listed=$$(echo " $(OWN_PENDING) " | grep -c " $$check "); \
		if [ $$status -eq 0 ] && [ $$listed -eq 0 ]; then result=PASS; \
		elif [ $$status -eq 0 ]; then result="FAIL (passes but is listed in signoff/pending)"; failed=1; \
		elif [ $$listed -ne 0 ]; then result=PENDING; \
		else result=FAIL; failed=1; fi; \
		report=$(RTR_OWN)/$$check.rpt; [ -s $$report ] || report=$(RTR_OWN)/$$check.log; \
		if [ $$status -eq 0 ]; then line=$$(grep -aE 'PASS|PENDING' $$report | tail -n 1); \
		else line=$$(grep -aE 'FAIL|rror|\*\*\*' $$report | head -n 1); fi; \
		echo "$$result $$check ($${seconds} s): $$line" | tee -a $(RTR_OWN)/summary.txt; \
	done; \
	exit $$failed

# parasitics of the views, so that each corner has its own RC
own_hold_typical: $(RTR_FINAL).odb $(RTR_VIEWS)/rtr_top_typ_1p20V_25C.spef
	@mkdir -p $(RTR_OWN)
	cd $(RTR_ROOT_DIR) && set -o pipefail && CHECK_ODB=$(RTR_FINAL).odb CHECK_SPEF=$(RTR_VIEWS)/rtr_top_typ_1p20V_25C.spef \
		CHECK_MODES="$(foreach mode,$(RTR_MODES),$(mode) $(RTR_CONSTRAINTS)/$(mode).sdc)" \
		$(RTR_OPENROAD) scripts/check_hold_typical.tcl 2>&1 | tee $(RTR_OWN)/hold_typical.rpt

own_hold_share: $(RTR_FINAL).odb
	@mkdir -p $(RTR_OWN)
	cd $(RTR_ROOT_DIR) && set -o pipefail && CHECK_ODB=$(RTR_FINAL).odb CHECK_LOGS=$(RTR_LOGS) \
		$(RTR_OPENROAD) scripts/check_hold_share.tcl 2>&1 | tee $(RTR_OWN)/hold_share.rpt

own_clock_tree: $(RTR_FINAL).odb $(RTR_VIEWS)/rtr_top_slow_1p08V_125C.spef
	@mkdir -p $(RTR_OWN)
	cd $(RTR_ROOT_DIR) && set -o pipefail && CHECK_ODB=$(RTR_FINAL).odb CHECK_SPEF=$(RTR_VIEWS)/rtr_top_slow_1p08V_125C.spef \
		CHECK_SDC=$(RTR_CONSTRAINTS)/func.sdc \
		$(RTR_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(RTR_OWN)/clock_tree.rpt

own_scan_shift: $(RTR_FINAL).v $(RTR_RESULTS)/scan_chains.txt
	@mkdir -p $(RTR_OWN)
	cd $(RTR_ROOT_DIR) && set -o pipefail && SCAN_WORK=$(RTR_OWN)/scan_shift \
		bash tests/scan/run.sh $(RTR_FINAL).v $(RTR_RESULTS)/scan_chains.txt 2>&1 | tee $(RTR_OWN)/scan_shift.rpt

# hold on every scan chain link in shift, at each corner on its view SPEF
RTR_LINK_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
own_scan_links: $(RTR_FINAL).odb $(VIEW_SPEF) $(RTR_RESULTS)/scan_chains.txt
	@mkdir -p $(RTR_OWN)
	cd $(RTR_ROOT_DIR) && set -o pipefail && ( failed=0; for pair in $(RTR_LINK_CORNERS); do \
		CHECK_ODB=$(RTR_FINAL).odb CHECK_CORNER=$${pair%%:*} CHECK_PARASITICS=$(RTR_VIEWS)/rtr_top_$${pair#*:}.spef \
		CHECK_SDC=$(RTR_CONSTRAINTS)/shift.sdc CHECK_CHAINS=$(RTR_RESULTS)/scan_chains.txt \
		CHECK_REPORT=$(RTR_OWN)/scan_links_$${pair%%:*}.txt \
		$(RTR_OPENROAD) scripts/check_scan_links.tcl || failed=1; \
	done; exit $$failed ) 2>&1 | tee $(RTR_OWN)/scan_links.rpt

own_xprop: $(RTR_FINAL).v
	@mkdir -p $(RTR_OWN)
	cd $(RTR_ROOT_DIR) && set -o pipefail && XPROP_WORK=$(RTR_OWN)/xprop \
		bash tests/xprop/run.sh $(RTR_FINAL).v 2>&1 | tee $(RTR_OWN)/xprop.rpt

own_check_floorplan: $(RTR_FINAL).odb $(RTR_RESULTS)/2_floorplan.odb
	@mkdir -p $(RTR_OWN)
	cd $(RTR_ROOT_DIR) && set -o pipefail && $(RTR_OPENROAD) -python scripts/check_floorplan.py \
		--odb $(RTR_FINAL).odb --floorplan $(RTR_RESULTS)/2_floorplan.odb --config flow/config.mk \
		$(foreach key,$(patsubst check_floorplan/%,%,$(filter check_floorplan/%,$(OWN_PENDING))),--pending $(key)) \
		2>&1 | tee $(RTR_OWN)/check_floorplan.rpt

# antenna ratios on the GDS with the SRAMs' own metal and gates, by a stricter copy of the kit's deck
# (6 threads, since it runs beside sign-off's eight jobs in make signoff)
RTR_ANTENNA_THREADS ?= 6
own_antenna_gds: $(RTR_FINAL).gds
	@mkdir -p $(RTR_OWN)
	cd $(RTR_ROOT_DIR) && set -o pipefail && python3 scripts/check_antenna_gds.py --gds $(RTR_FINAL).gds --top rtr_top \
		--work $(RTR_OWN)/antenna_gds --threads $(RTR_ANTENNA_THREADS) 2>&1 | tee $(RTR_OWN)/antenna_gds.rpt
