# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_CONFIG := $(PROJECT)/flow/config.mk
FLOW_SCRIPTS := $(PROJECT)/flow/scripts
FLOW_RTL ?= $(PROJECT)/rtl/ddrc_pkg.sv \
  $(filter-out $(PROJECT)/rtl/ddrc_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/*.sv)))

FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/ddrc/$(FLOW_VARIANT)
FLOW_RUN = $(FLOW_WORK)/run/$(FLOW_VARIANT)
FLOW_KIT = $(FLOW_WORK)/kit
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(FLOW_RTL)"

STAGE_HASH = python3 $(FLOW_SCRIPTS)/stage_hash.py

# THREADS
# Placement and routing repeat exactly only at a fixed thread count, so each
# stage runs at a count of its own, whatever the machine or JOBS. The count
# is part of the stage's hash. The settings are private to their target, so
# that a stage built for a later one keeps its own count. The two detailed
# routes, the longest stages, run alone at 14 threads of the machine's 15
# cores (run r13's detailed route took 3 h 40 min at 12).
FLOW_THREADS = 8
THREADS_flow-kit = 1
THREADS_synth = 8
THREADS_floorplan = 8
THREADS_place-global = 8
THREADS_place = 8
THREADS_cts = 8
THREADS_global-route = 8
THREADS_route = 14
THREADS_finish = 8
THREADS_eco-route = 14
THREADS_eco = 8
$(foreach stage,flow-kit synth floorplan place-global place cts global-route route finish eco-route eco,\
  $(eval $(stage): private FLOW_THREADS = $(THREADS_$(stage))))

# A stage runs again only when the hash of its inputs' content changes:
# $(1) stage, $(2) hash arguments, $(3) command, $(4) its result. A stage
# holds the results folder's lock while it runs, so a second run on the
# same FLOW_VARIANT stops at once instead of writing over the first.
define flow_stage
	@mkdir -p $(FLOW_RUN)
	@exec 9>$(FLOW_RUN)/flow.lock; \
	flock -n 9 || { echo "flow $(1): results of $(FLOW_VARIANT) are in use by another run"; exit 1; }; \
	hash=$$($(STAGE_HASH) --text "threads $(FLOW_THREADS)" $(2)) && \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_RUN)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow $(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
	  rm -f $(FLOW_RUN)/$(1).sha256 && \
	  $(3) && \
	  echo "$$hash" > $(FLOW_RUN)/$(1).sha256; \
	fi
endef

.PHONY: flow-kit synth floorplan place-global place place-check floorplan-check floorplan-check-fault \
  cts global-route route finish

# KIT VIEWS
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB_EDIT := /^\s*max_transition\s*:\s*0\.04\s*;/d
SRAM_LEF_EDIT := /^\s*DIRECTION INPUT\s*;/a\      ANTENNAGATEAREA 0.06 ;

flow-kit:
	$(call flow_stage,kit,--text "$(SRAM_MACROS)" --text '$(SRAM_LIB_EDIT)' --text '$(SRAM_LEF_EDIT)' \
	  $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_TT_1p8V_25C.lib $(SRAM_VIEWS)/lef/$(macro).lef),\
	  mkdir -p $(FLOW_KIT) && \
	  for macro in $(SRAM_MACROS); do \
	    sed -E '$(SRAM_LIB_EDIT)' $(SRAM_VIEWS)/lib/$${macro}_TT_1p8V_25C.lib \
	      > $(FLOW_KIT)/$${macro}_TT_1p8V_25C.lib && \
	    sed -E '$(SRAM_LEF_EDIT)' $(SRAM_VIEWS)/lef/$${macro}.lef \
	      > $(FLOW_KIT)/$${macro}.lef || exit 1; \
	  done,\
	  $(FLOW_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.lef)

# SYNTHESIS
# The RTL's file names in their order count, not their paths, so that a
# checkout at another path keeps the results (stage_hash.py).
synth: flow-kit
	$(call flow_stage,synth,--config $(FLOW_CONFIG) SYNTHESIS --text "$(notdir $(FLOW_RTL))" \
	  $(FLOW_RTL) $(PROJECT)/flow/sdc/ddrc_func.sdc $(FLOW_RUN)/kit.sha256,\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth,\
	  $(FLOW_RESULTS)/1_synth.odb)
	@grep -E "Number of cells|Chip area" $(FLOW_WORK)/reports/sky130hd/ddrc/$(FLOW_VARIANT)/synth_stat.txt | tail -2

# FLOORPLAN
FLOORPLAN_INPUTS = $(FLOW_RUN)/synth.sha256 $(PROJECT)/flow/ddrc_dfi_order.csv $(PROJECT)/flow/outline.mk \
  $(addprefix $(FLOW_SCRIPTS)/,floorplan_geometry.tcl pins.tcl scan_replace.tcl \
    macros.tcl tapcell.tcl pdn.tcl fastroute.tcl)

# The outline is the one fixed at RTL freeze (flow/outline.mk). For the
# record, core_size.py also writes the outline that this synthesis alone
# would give at 45% and 3.5:1.
CORE_TARGET = --utilization 45 --aspect-ratio 3.5

floorplan: synth
	$(call flow_stage,floorplan,--config $(FLOW_CONFIG) FLOORPLAN $(FLOORPLAN_INPUTS),\
	  python3 $(FLOW_SCRIPTS)/core_size.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	    --liberty $(SLOW_CELL_LIB) --lef $(foreach macro,$(SRAM_MACROS),$(FLOW_KIT)/$(macro).lef) \
	    $(CORE_TARGET) > $(FLOW_RUN)/core_area_of_synthesis.mk && \
	  $(ORFS) do-floorplan,\
	  $(FLOW_RESULTS)/2_floorplan.odb)

SLOW_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# PLACEMENT
place-global: floorplan
	$(call flow_stage,place-global,--config $(FLOW_CONFIG) PLACEMENT $(FLOW_RUN)/floorplan.sha256 \
	  $(FLOW_SCRIPTS)/scan_stitch.tcl,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
	  $(PLACED_ODB))

place: place-global
	$(call flow_stage,place,--config $(FLOW_CONFIG) PLACEMENT $(FLOW_RUN)/place-global.sha256 \
	  $(FLOW_SCRIPTS)/tie_padding.tcl $(FLOW_SCRIPTS)/report_place.tcl,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,\
	  $(FLOW_RESULTS)/3_place.odb)

# CLOCK TREE
CTS_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,clock_trunk.tcl clock_common.tcl clock_post_tree.tcl \
  scan_common.tcl floorplan_geometry.tcl tie_padding.tcl)

cts: place
	$(call flow_stage,cts,--config $(FLOW_CONFIG) "CLOCK TREE" $(FLOW_RUN)/place.sha256 $(CTS_SCRIPTS) \
	  $(PROJECT)/flow/sdc/ddrc_func.sdc,\
	  $(ORFS) do-cts,\
	  $(FLOW_RESULTS)/4_cts.odb)

# ROUTING
# Detailed routing starts only from a global route without overflow: the
# router stops with an error on overflow, which ends the stage there.
ROUTE_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,global_route_setup.tcl global_route_repair.tcl \
  clock_common.tcl scan_common.tcl tie_padding.tcl)

global-route: cts
	$(call flow_stage,global-route,--config $(FLOW_CONFIG) ROUTING $(FLOW_RUN)/cts.sha256 $(ROUTE_SCRIPTS),\
	  $(ORFS) do-5_1_grt,\
	  $(FLOW_RESULTS)/5_1_grt.odb)
	@grep -E "^Total " $(FLOW_WORK)/logs/sky130hd/ddrc/$(FLOW_VARIANT)/5_1_grt.log | tail -1

route: global-route
	$(call flow_stage,route,--config $(FLOW_CONFIG) "DETAILED ROUTING" --text detailed $(FLOW_RUN)/global-route.sha256,\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
	  $(FLOW_RESULTS)/5_route.odb)

finish: route
	$(call flow_stage,finish,--text final $(FLOW_RUN)/route.sha256,\
	  $(ORFS) do-finish do-gds,\
	  $(FLOW_RESULTS)/6_final.gds)
	@test -s $(FLOW_RESULTS)/6_final.odb && test -s $(FLOW_RESULTS)/6_final.v

# The first full pass named trunk nets after their drivers. This renames
# them on the routed database in place (no shape changes) and writes the
# netlist, DEF and parasitics again.
rename-clock-nets:
	RENAME_ODB=$(FLOW_RESULTS)/6_final.odb RENAME_VERILOG=$(FLOW_RESULTS)/6_final.v \
	  RENAME_DEF=$(FLOW_RESULTS)/6_final.def RENAME_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  RENAME_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(foreach macro,$(SRAM_MACROS),$(FLOW_KIT)/$(macro)_TT_1p8V_25C.lib)" \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init $(FLOW_SCRIPTS)/rename_clock_nets.tcl > $(FLOW_RUN)/rename_clock_nets.log 2>&1 \
	  || { tail -n 20 $(FLOW_RUN)/rename_clock_nets.log; exit 1; }
	@grep "FLW-0970" $(FLOW_RUN)/rename_clock_nets.log

# CHECKS
# place-check reads the flow's constraints and each mode's committed SDC on
# the globally placed database, and fails on any message in CHECK_FAILURES.
CHECK_FAILURES = 'FLOORPLAN CHECK FAIL|PLACE CHECK FAIL|\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no match|matches nothing)|\[ERROR '

place-check: place-global
	@for sdc in flow $(PROJECT)/flow/sdc/ddrc_func.sdc $(PROJECT)/flow/sdc/ddrc_shift.sdc; do \
	  log=$(FLOW_RUN)/place_check_$$(basename $$sdc .sdc).log; \
	  PLACE_CHECK_ODB=$(PLACED_ODB) PLACE_CHECK_SDC=$$sdc \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_check.tcl RUN_LOG_NAME_STEM=place_check > $$log 2>&1; \
	  status=$$?; \
	  grep -E "PLACE CHECK" $$log; \
	  if [ $$status -ne 0 ] || grep -qE $(CHECK_FAILURES) $$log || ! grep -q "PLACE CHECK PASS" $$log; then \
	    grep -E $(CHECK_FAILURES) $$log | head -20; echo "place-check failed: $$log"; exit 1; \
	  fi; \
	done

FLOORPLAN_CHECK_ODB ?= $(PLACED_ODB)
FLOORPLAN_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER CORNERS \
  DIE_AREA CORE_AREA PDN_TCL DDRC_WEST_END DDRC_CHANNEL_MIN DDRC_SCAN_CHAINS

# $(1) settings file, $(2) log
define floorplan_check
	FLOORPLAN_CHECK_ODB=$(FLOORPLAN_CHECK_ODB) FLOORPLAN_CHECK_SETTINGS=$(1) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check > $(2) 2>&1
endef

floorplan-check: place-global
	@$(ORFS) $(addprefix print-,$(FLOORPLAN_SETTINGS)) | grep -E '^[A-Z_]+: ' > $(FLOW_RUN)/settings.txt
	@$(call floorplan_check,$(FLOW_RUN)/settings.txt,$(FLOW_RUN)/floorplan_check.log); \
	status=$$?; grep -E "^(FLOORPLAN CHECK|  )" $(FLOW_RUN)/floorplan_check.log; \
	grep -q "FLOORPLAN CHECK PASS" $(FLOW_RUN)/floorplan_check.log && [ $$status -eq 0 ]

# The wrong settings route signals on met5 and give the wrong chain count,
# so the check must fail and name both.
floorplan-check-fault: place-global
	@$(call floorplan_check,$(PROJECT)/tests/cases/floorplan_wrong_settings.txt,$(FLOW_RUN)/floorplan_check_fault.log); \
	if grep -q "FLOORPLAN CHECK PASS" $(FLOW_RUN)/floorplan_check_fault.log; then \
	  echo "floorplan-check-fault: the check passed on wrong settings"; exit 1; fi; \
	grep -q "FAIL .*MAX_ROUTING_LAYER" $(FLOW_RUN)/floorplan_check_fault.log && \
	grep -q "FAIL .*DDRC_SCAN_CHAINS" $(FLOW_RUN)/floorplan_check_fault.log && \
	echo "floorplan-check-fault: the check failed on wrong settings, as it must"

# LAYOUT PICTURE
# The GUI draws offscreen at twice the final width, because cells narrower
# than about two pixels are left out. ImageMagick then scales it down to
# keep the file small.
.PHONY: place-image final-image congestion-image
# Pictures of the routed layout and of the global-route congestion. The
# congestion map comes from a global route of the tree's database with the
# clock rule off and ten rounds, which shows the logic's own demand.
# FINAL_IMAGE names the picture, so that a run that is not the release's
# can be drawn without replacing the README's.
FINAL_IMAGE ?= $(PROJECT)/runs/layout.png
final-image: finish
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_IMAGE=$(FLOW_RUN)/final_full.png \
	  openroad -gui -no_splash $(FLOW_SCRIPTS)/layout_image.tcl < /dev/null
	convert $(FLOW_RUN)/final_full.png -resize 1200x -colors 32 $(FINAL_IMAGE)
	@test -s $(FINAL_IMAGE)

congestion-image: cts
	QT_QPA_PLATFORM=offscreen CONGESTION_IMAGE_ODB=$(FLOW_RESULTS)/4_cts.odb CONGESTION_IMAGE=$(FLOW_RUN)/congestion_full.png \
	  NUM_CORES=$(FLOW_THREADS) MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  FASTROUTE_TCL=$(FLOW_SCRIPTS)/fastroute.tcl PRE_GLOBAL_ROUTE_TCL=$(FLOW_SCRIPTS)/global_route_setup.tcl \
	  openroad -gui -no_splash $(FLOW_SCRIPTS)/congestion_image.tcl < /dev/null
	convert $(FLOW_RUN)/congestion_full.png -resize 1200x -colors 32 $(PROJECT)/runs/congestion.png
	@test -s $(PROJECT)/runs/congestion.png

place-image: place
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_IMAGE=$(FLOW_RUN)/placed_full.png \
	  openroad -gui -no_splash $(FLOW_SCRIPTS)/layout_image.tcl < /dev/null
	convert $(FLOW_RUN)/placed_full.png -resize 1200x -colors 32 $(PROJECT)/runs/placed.png
	@test -s $(PROJECT)/runs/placed.png

# CLOCK, OUTLINE AND PIN CHECKS
# They read the final database by default. CHECK_ODB and CHECK_SPEF can
# name an earlier one, with CHECK_SPEF empty for parasitics estimated from
# placement.
.PHONY: clock-report clock-route-report outline-check sdc-check pin-order-check flow-checks \
  clock-report-fault clock-route-report-fault outline-check-fault sdc-check-fault pin-order-check-fault \
  flow-checks-fault

# Every exception of the clock routing report, every router, sign-off or
# LVS marker that names a clock net above the leaves and every antenna
# violation on them, with the pins and windows near it (a listing, not a
# check). LEFTOVERS_WINDOWS_ODB names the clock route's own database, where
# the windows were made; empty means the routed one.
LEFTOVERS_WINDOWS_ODB ?=
clock-route-leftovers:
	@mkdir -p $(CHECK_DIR)
	LEFTOVERS_DIR=$(CHECK_DIR)/leftovers LEFTOVERS_THREADS=2 LEFTOVERS_ODB=$(CHECK_ODB) \
	  LEFTOVERS_WINDOWS_ODB=$(LEFTOVERS_WINDOWS_ODB) LEFTOVERS_TABLE=$(CHECK_DIR)/clock_route_leftovers.tsv \
	  openroad -no_init -exit $(FLOW_SCRIPTS)/clock_route_leftovers.tcl > $(CHECK_DIR)/clock_route_leftovers.log 2>&1; \
	grep -q "LEFTOVERS DONE" $(CHECK_DIR)/clock_route_leftovers.log

CHECKS := $(PROJECT)/flow/checks
CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECK_DIR = $(FLOW_RUN)/checks
CHECK_OPENROAD = openroad -no_init -exit
CHECK_ENV = CHECK_ODB=$(CHECK_ODB) DDRC_CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
  DDRC_MACRO_LIBS="$(foreach macro,$(SRAM_MACROS),$(FLOW_KIT)/$(macro)_TT_1p8V_25C.lib)" \
  DDRC_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl
DDRC_MODES = func shift
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The specification's clock limits, at every corner and mode with the
# derates of the mode's SDC.
CLOCK_LIMITS = CLOCK_SKEW_MAX=0.7 CLOCK_INSERTION_MAX=3.8 CLOCK_SLEW_MAX=0.40

# $(1) fault script or empty, $(2) modes, $(3) corners, $(4) log prefix
define clock_report
	mkdir -p $(CHECK_DIR); status=0; \
	for mode in $(2); do for corner in $(3); do \
	  log=$(4)_$${mode}_$${corner}.log; \
	  $(CHECK_ENV) $(CLOCK_LIMITS) CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_CORNER=$$corner \
	    CLOCK_REPORT_SDC=$(PROJECT)/flow/sdc/ddrc_$$mode.sdc CLOCK_REPORT_ODB=$(CHECK_ODB) \
	    CLOCK_REPORT_SPEF=$(CHECK_SPEF) CHECK_FAULT_TCL=$(1) \
	    $(CHECK_OPENROAD) $(CHECKS)/clock_report.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] || ! grep -q "CLOCK REPORT PASS" $$log; then status=1; fi; \
	  grep -E "^(func|shift) |^FAIL|^      |^CLOCK REPORT|Error" $$log; \
	done; done; exit $$status
endef

clock-report: finish
	@$(call clock_report,,$(DDRC_MODES),$(CLOCK_CORNERS),$(CHECK_DIR)/clock_report)

clock-report-fault: finish
	@if ($(call clock_report,$(PROJECT)/tests/cases/clock_report_fault.tcl,func,ss_100C_1v60,$(CHECK_DIR)/clock_report_fault)) \
	  > $(CHECK_DIR)/clock_report_fault.txt 2>&1; then \
	  echo "clock-report-fault: the report passed a weak column stage"; exit 1; fi; \
	grep -q "^FAIL  func ss_100C_1v60 ctl_clk:" $(CHECK_DIR)/clock_report_fault.txt && \
	echo "clock-report-fault: the report failed on the weak column stage, as it must"

# $(1) fault script or empty, $(2) log
define clock_route_report
	mkdir -p $(CHECK_DIR); \
	$(CHECK_ENV) CLOCK_ROUTE_LAYERS="met3 met4" CLOCK_ROUTE_TABLE=$(CHECK_DIR)/clock_route.txt CHECK_FAULT_TCL=$(1) \
	  $(CHECK_OPENROAD) $(CHECKS)/clock_route_report.tcl > $(2) 2>&1; \
	status=$$?; grep -E "clock nets above|^  |^CLOCK ROUTE|Error" $(2); \
	[ $$status -eq 0 ] && grep -q "CLOCK ROUTE REPORT PASS" $(2)
endef

clock-route-report: finish
	@$(call clock_route_report,,$(CHECK_DIR)/clock_route_report.log)

clock-route-report-fault: finish
	@if ($(call clock_route_report,$(PROJECT)/tests/cases/clock_route_fault.tcl,$(CHECK_DIR)/clock_route_fault.log)) \
	  > /dev/null; then echo "clock-route-report-fault: the report passed a met2 trunk"; exit 1; fi; \
	grep -q "ctl_clk_root_0 .*segment on met2" $(CHECK_DIR)/clock_route_fault.log && \
	echo "clock-route-report-fault: the report failed on the met2 trunk, as it must"

# CLOCK ROUTE PROBE
# Not part of the flow: it routes the clock nets above the leaf buffers
# alone under met1/met2 windows on a copy of a routed database, and with
# PROBE_SIGNALS=1 the other nets around them (flow/scripts/clock_route.tcl).
# Its results stay in the probe's own folder.
PROBE_ODB ?= $(CHECK_ODB)
PROBE_SIGNALS ?= 0
PROBE_SIGNAL_ITER ?= 20
PROBE_DIR = $(FLOW_RUN)/clock_route_probe
.PHONY: clock-route-probe
clock-route-probe:
	@test -s $(PROBE_ODB) || { echo "clock-route-probe: no database $(PROBE_ODB)"; exit 1; }
	@mkdir -p $(PROBE_DIR)
	RESULTS_DIR=$(PROBE_DIR) PROBE_ODB=$(PROBE_ODB) PROBE_SIGNALS=$(PROBE_SIGNALS) PROBE_SIGNAL_ITER=$(PROBE_SIGNAL_ITER) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/clock_route_probe.tcl \
	  > $(PROBE_DIR)/probe.log 2>&1; \
	  status=$$?; grep "PROBE\|FLW-09" $(PROBE_DIR)/probe.log; \
	  grep -q "PROBE DONE" $(PROBE_DIR)/probe.log && [ $$status -eq 0 ]

# $(1) fault script or empty, $(2) log
define outline_check
	mkdir -p $(CHECK_DIR); \
	$(CHECK_ENV) OUTLINE_UTILIZATION=45 OUTLINE_UTILIZATION_TOLERANCE=2 OUTLINE_ASPECT_RATIO=3.5 CHECK_FAULT_TCL=$(1) \
	  $(CHECK_OPENROAD) $(CHECKS)/outline_check.tcl > $(2) 2>&1; \
	status=$$?; grep -E "^core|^FAIL|^OUTLINE|Error" $(2); \
	[ $$status -eq 0 ] && grep -q "OUTLINE CHECK PASS" $(2)
endef

outline-check: finish
	@$(call outline_check,,$(CHECK_DIR)/outline_check.log)

outline-check-fault: finish
	@if ($(call outline_check,$(PROJECT)/tests/cases/outline_fault.tcl,$(CHECK_DIR)/outline_fault.log)) \
	  > /dev/null; then echo "outline-check-fault: the check passed half a core"; exit 1; fi; \
	grep -q "FAIL  aspect ratio" $(CHECK_DIR)/outline_fault.log && \
	echo "outline-check-fault: the check failed on half a core, as it must"

# $(1) SDC files, $(2) log prefix
define sdc_check
	mkdir -p $(CHECK_DIR); status=0; \
	for sdc in $(1); do \
	  log=$(2)_$$(basename $$sdc .sdc).log; \
	  $(CHECK_ENV) SDC_CHECK_FILE=$$sdc SDC_CHECK_DIR=$(CHECK_DIR) \
	    $(CHECK_OPENROAD) $(CHECKS)/sdc_check.tcl > $$log 2>&1; \
	  if [ $$? -ne 0 ] || ! grep -q "SDC CHECK PASS" $$log; then status=1; fi; \
	  grep -E "^FAIL|^SDC CHECK|Error" $$log; \
	done; exit $$status
endef

sdc-check: finish
	@$(call sdc_check,$(foreach mode,$(DDRC_MODES),$(PROJECT)/flow/sdc/ddrc_$(mode).sdc),$(CHECK_DIR)/sdc_check)

# The faults are the functional SDC with the late cell derate at the OCV
# alone, without the aging, and with the payload taken by the name pattern
# u_ring/payload*, which misses the flops that synthesis names after
# cfg_loaded.
sdc-check-fault: finish
	@mkdir -p $(CHECK_DIR)
	@sed 's/-late 1.092 -cell_delay/-late 1.05 -cell_delay/' $(PROJECT)/flow/sdc/ddrc_func.sdc > $(CHECK_DIR)/ddrc_func_no_aging.sdc
	@! grep -q -- "-late 1.092 -cell_delay" $(CHECK_DIR)/ddrc_func_no_aging.sdc
	@if ($(call sdc_check,$(CHECK_DIR)/ddrc_func_no_aging.sdc,$(CHECK_DIR)/sdc_fault)) > /dev/null; then \
	  echo "sdc-check-fault: the check passed an SDC without the aging derate"; exit 1; fi; \
	grep -q "FAIL .*late cell_delay derate .* 1.05," $(CHECK_DIR)/sdc_fault_ddrc_func_no_aging.log && \
	echo "sdc-check-fault: the check failed on the missing aging derate, as it must"
	@sed 's|^set ring_payload .*|set ring_payload [get_cells u_ring/payload*]|' $(PROJECT)/flow/sdc/ddrc_func.sdc \
	  > $(CHECK_DIR)/ddrc_func_payload_by_name.sdc
	@grep -q "^set ring_payload \[get_cells u_ring/payload\*\]$$" $(CHECK_DIR)/ddrc_func_payload_by_name.sdc
	@if ($(call sdc_check,$(CHECK_DIR)/ddrc_func_payload_by_name.sdc,$(CHECK_DIR)/sdc_fault)) > /dev/null; then \
	  echo "sdc-check-fault: the check passed a payload exception without the cfg_loaded flops"; exit 1; fi; \
	grep -q "FAIL .*payload 12.5 ns max-delay into ctl_clk covers" $(CHECK_DIR)/sdc_fault_ddrc_func_payload_by_name.log && \
	echo "sdc-check-fault: the check failed on the payload flops left out, as it must"

# $(1) pin order file, $(2) log
define pin_order_check
	mkdir -p $(CHECK_DIR); \
	$(CHECK_ENV) PIN_ORDER_CSV=$(1) $(CHECK_OPENROAD) $(CHECKS)/pin_order_check.tcl > $(2) 2>&1; \
	status=$$?; grep -E "DFI pins|^FAIL|^PIN ORDER|Error" $(2); \
	[ $$status -eq 0 ] && grep -q "PIN ORDER CHECK PASS" $(2)
endef

pin-order-check: finish
	@$(call pin_order_check,$(PROJECT)/flow/ddrc_dfi_order.csv,$(CHECK_DIR)/pin_order_check.log)

# The fault is the PHY order with its first two pins swapped.
pin-order-check-fault: finish
	@mkdir -p $(CHECK_DIR)
	@awk -F, 'NR == FNR { if ($$1 == "0") first = $$2; if ($$1 == "1") second = $$2; next } \
	  $$1 == "0" { $$2 = second } $$1 == "1" { $$2 = first } { print }' OFS=, \
	  $(PROJECT)/flow/ddrc_dfi_order.csv $(PROJECT)/flow/ddrc_dfi_order.csv > $(CHECK_DIR)/dfi_order_swapped.csv
	@if ($(call pin_order_check,$(CHECK_DIR)/dfi_order_swapped.csv,$(CHECK_DIR)/pin_order_fault.log)) > /dev/null; then \
	  echo "pin-order-check-fault: the check passed a swapped order"; exit 1; fi; \
	grep -q "FAIL  position 0 " $(CHECK_DIR)/pin_order_fault.log && \
	echo "pin-order-check-fault: the check failed on the swapped order, as it must"

# Every check runs, so that one that fails hides none after it.
FLOW_CHECKS := clock-report clock-route-report outline-check sdc-check pin-order-check

flow-checks:
	@failed=0; \
	for check in $(FLOW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "flow-checks: $$check FAILED"; }; \
	done; \
	[ $$failed -eq 0 ]

flow-checks-fault:
	@failed=0; \
	for check in $(FLOW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-fault || { failed=$$((failed + 1)); echo "flow-checks-fault: $$check-fault FAILED"; }; \
	done; \
	[ $$failed -eq 0 ]
