# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= $(JOBS)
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

# A stage runs again only when the hash of its inputs' content changes:
# $(1) stage, $(2) hash arguments, $(3) command, $(4) its result.
define flow_stage
	@mkdir -p $(FLOW_RUN)
	@hash=$$($(STAGE_HASH) $(2)) && \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_RUN)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow $(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
	  rm -f $(FLOW_RUN)/$(1).sha256 && \
	  $(3) && \
	  echo "$$hash" > $(FLOW_RUN)/$(1).sha256; \
	fi
endef

.PHONY: flow-kit synth floorplan place-global place place-check floorplan-check floorplan-check-fault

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
synth: flow-kit
	$(call flow_stage,synth,--config $(FLOW_CONFIG) SYNTHESIS --text "$(FLOW_RTL)" \
	  $(FLOW_RTL) $(PROJECT)/flow/sdc/ddrc_func.sdc $(FLOW_RUN)/kit.sha256,\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth,\
	  $(FLOW_RESULTS)/1_synth.odb)
	@grep -E "Number of cells|Chip area" $(FLOW_WORK)/reports/sky130hd/ddrc/$(FLOW_VARIANT)/synth_stat.txt | tail -2

# FLOORPLAN
FLOORPLAN_INPUTS = $(FLOW_RUN)/synth.sha256 $(PROJECT)/flow/ddrc_dfi_order.csv \
  $(addprefix $(FLOW_SCRIPTS)/,core_size.py floorplan_geometry.tcl pins.tcl scan_replace.tcl \
    macros.tcl tapcell.tcl pdn.tcl fastroute.tcl)

# The core is sized for 45% utilization at 3.5:1.
CORE_TARGET = --utilization 45 --aspect-ratio 3.5

floorplan: synth
	$(call flow_stage,floorplan,--config $(FLOW_CONFIG) FLOORPLAN --text "$(CORE_TARGET)" $(FLOORPLAN_INPUTS),\
	  python3 $(FLOW_SCRIPTS)/core_size.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	    --liberty $(SLOW_CELL_LIB) --lef $(foreach macro,$(SRAM_MACROS),$(FLOW_KIT)/$(macro).lef) \
	    $(CORE_TARGET) > $(FLOW_RUN)/core_area.mk && \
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
.PHONY: place-image
place-image: place
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_IMAGE=$(FLOW_RUN)/placed_full.png \
	  openroad -gui -no_splash $(FLOW_SCRIPTS)/layout_image.tcl < /dev/null
	convert $(FLOW_RUN)/placed_full.png -resize 1200x -colors 32 $(PROJECT)/runs/placed.png
	@test -s $(PROJECT)/runs/placed.png
