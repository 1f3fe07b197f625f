# HAND-OFF VIEWS
# The views are written from the routed results of FLOW_VARIANT as they
# stand, so run make finish first. No flow stage runs from here. The
# small views are also committed in handoff/, and the whole sign-off run
# compares them with the ones built here, so make signoff builds the views
# first.
VIEWS_DIR = $(abspath $(BUILD))/views/$(FLOW_VARIANT)
VIEWS_RUN = $(abspath $(BUILD))/views-run/$(FLOW_VARIANT)
VIEWS_SIGNOFF = $(abspath $(SIGNOFF_EXTRACT))
VIEWS_THREADS ?= $(FLOW_THREADS)
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Timing reads the PDK's SRAM Liberty, as sign-off does. The run-time copy
# only drops a pin transition limit.
VIEWS_TIMING_ENV = VIEW_CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
  VIEW_MACRO_LIBS="$(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_TT_1p8V_25C.lib)" \
  VIEW_NETLIST=$(VIEWS_DIR)/ddrc.v VIEW_SPEF_DIR=$(VIEWS_DIR)
VIEWS_STA = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# A session fails on these lines too: a name that the netlist, the
# parasitics or an SDC does not hold.
VIEWS_FAILURES = '(Warning|Error).*(not found|no match|matches nothing|unknown)|^Error'

# A view is written again only when the hash of its inputs' content changes:
# $(1) step, $(2) hash arguments, $(3) command, $(4) its result.
define view_stage
	@mkdir -p $(VIEWS_DIR) $(VIEWS_RUN)
	@hash=$$($(STAGE_HASH) $(2)) && \
	if [ -f $(4) ] && [ "$$(cat $(VIEWS_RUN)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "views $(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
	  rm -f $(VIEWS_RUN)/$(1).sha256 && start=$$(date +%s) && \
	  $(3) && \
	  echo "$$hash" > $(VIEWS_RUN)/$(1).sha256 && \
	  echo "views $(1): $(notdir $(4)) written in $$(($$(date +%s) - start)) s"; \
	fi
endef

# $(1) log
define view_log_clean
	{ ! grep -E $(VIEWS_FAILURES) $(1) | head -20 | grep . ; } || { echo "see $(1)"; exit 1; }
endef

.PHONY: views views-netlist views-lef views-pins views-spef views-sdc views-liberty views-gds

VIEWS_STEPS := views-gds views-netlist views-lef views-pins views-spef views-sdc views-liberty

views:
	@for step in $(VIEWS_STEPS); do \
	  $(MAKE) --no-print-directory $$step || exit 1; \
	done
	@ls -l $(VIEWS_DIR)

# GDS
# The flow's GDS already holds the SRAM layouts, streamed with the kit's
# layer map. Its top cell also carries the placement blockages on a layer
# that is not in the map, which the view leaves out.
VIEWS_LAYER_MAP = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
VIEWS_LAYER_PROPERTIES = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

views-gds:
	$(call view_stage,gds,$(FLOW_RESULTS)/6_final.gds $(VIEWS_LAYER_MAP) $(VIEWS_LAYER_PROPERTIES) $(FLOW_SCRIPTS)/view_gds.py,\
	  python3 $(FLOW_SCRIPTS)/view_gds.py --source $(FLOW_RESULTS)/6_final.gds --top ddrc --layer-map $(VIEWS_LAYER_MAP) \
	    --layer-properties $(VIEWS_LAYER_PROPERTIES) --output $(VIEWS_DIR)/ddrc.gds,\
	  $(VIEWS_DIR)/ddrc.gds)

# NETLIST
views-netlist:
	$(call view_stage,netlist,$(VIEWS_ODB) $(FLOW_SCRIPTS)/view_netlist.tcl,\
	  VIEW_ODB=$(VIEWS_ODB) VIEW_NETLIST=$(VIEWS_DIR)/ddrc.v VIEW_POWER_NETLIST=$(VIEWS_DIR)/ddrc_pg.v \
	    $(VIEWS_OPENROAD) $(FLOW_SCRIPTS)/view_netlist.tcl > $(VIEWS_RUN)/netlist.log 2>&1 && \
	  grep -q "VIEW NETLIST DONE" $(VIEWS_RUN)/netlist.log,\
	  $(VIEWS_DIR)/ddrc_pg.v)

# LEF ABSTRACT
views-lef:
	$(call view_stage,lef,$(VIEWS_ODB) $(VIEWS_CELL_LEF) $(FLOW_SCRIPTS)/view_lef.tcl $(FLOW_SCRIPTS)/view_lef.py,\
	  VIEW_ODB=$(VIEWS_ODB) VIEW_ABSTRACT=$(VIEWS_RUN)/abstract.lef VIEW_PORTS=$(VIEWS_RUN)/ports.tsv VIEW_STRAP_LAYER=met5 \
	    $(VIEWS_OPENROAD) $(FLOW_SCRIPTS)/view_lef.tcl > $(VIEWS_RUN)/lef.log 2>&1 && \
	  grep -q "VIEW LEF DONE" $(VIEWS_RUN)/lef.log && \
	  python3 $(FLOW_SCRIPTS)/view_lef.py --abstract $(VIEWS_RUN)/abstract.lef --ports $(VIEWS_RUN)/ports.tsv \
	    --cell-lef $(VIEWS_CELL_LEF) --strap-layer met5 --output $(VIEWS_DIR)/ddrc.lef,\
	  $(VIEWS_DIR)/ddrc.lef)

# PHY-EDGE PIN ORDER
views-pins: views-lef
	$(call view_stage,pins,$(VIEWS_RUN)/lef.sha256 $(PROJECT)/flow/ddrc_dfi_order.csv $(FLOW_SCRIPTS)/view_pin_order.py,\
	  python3 $(FLOW_SCRIPTS)/view_pin_order.py --order $(PROJECT)/flow/ddrc_dfi_order.csv \
	    --ports $(VIEWS_RUN)/ports.tsv --output $(VIEWS_DIR)/ddrc_dfi_pins.csv,\
	  $(VIEWS_DIR)/ddrc_dfi_pins.csv)

# PARASITICS
# Sign-off's own extraction at each corner (OpenRCX with the kit's max,
# nominal and min rules), made by make signoff-extract on this database.
views-spef: signoff-extract
	@mkdir -p $(VIEWS_DIR) $(VIEWS_RUN)
	@python3 $(FLOW_SCRIPTS)/view_spef.py --report $(VIEWS_SIGNOFF)/report.json --odb $(VIEWS_ODB) \
	  --project $(PROJECT) --parasitics $(VIEWS_SIGNOFF)/parasitics --corners $(VIEWS_CORNERS) --output $(VIEWS_DIR) \
	  --snapshot $(VIEWS_RUN)/signoff_report.json --stamp $(VIEWS_RUN)/spef.sha256

# SDC BY MODE
# The budgets count from one register's clock arrival, which a session with
# every corner loaded picks, and the functional session also measures the
# slew at each data input for the timing model.
VIEWS_SDC_INPUTS = $(VIEWS_RUN)/netlist.sha256 $(VIEWS_RUN)/spef.sha256 $(FLOW_SCRIPTS)/view_load.tcl \
  $(FLOW_SCRIPTS)/view_clock_reference.tcl $(FLOW_SCRIPTS)/view_sdc.tcl

# $(1) mode
define view_sdc_mode
	$(call view_stage,sdc-$(1),$(VIEWS_SDC_INPUTS) $(PROJECT)/flow/sdc/ddrc_$(1).sdc,\
	  $(VIEWS_TIMING_ENV) VIEW_CORNERS="$(VIEWS_CORNERS)" VIEW_MODE_SDC=$(PROJECT)/flow/sdc/ddrc_$(1).sdc \
	    VIEW_REFERENCE=$(VIEWS_RUN)/reference_$(1).txt \
	    VIEW_TRANSITIONS=$(if $(filter func,$(1)),$(VIEWS_RUN)/transitions) \
	    $(VIEWS_STA) $(FLOW_SCRIPTS)/view_clock_reference.tcl > $(VIEWS_RUN)/reference_$(1).log 2>&1 && \
	  grep -q "VIEW CLOCK REFERENCE DONE" $(VIEWS_RUN)/reference_$(1).log && \
	  $(call view_log_clean,$(VIEWS_RUN)/reference_$(1).log) && \
	  tclsh $(FLOW_SCRIPTS)/view_sdc.tcl $(PROJECT)/flow/sdc/ddrc_$(1).sdc $(VIEWS_DIR)/ddrc_$(1).sdc \
	    --reference $(VIEWS_RUN)/reference_$(1).txt,\
	  $(VIEWS_DIR)/ddrc_$(1).sdc)
endef

# The model's constraints per corner, all without port drivers and with
# their slews and without exceptions: the block's own timing (ports), the
# same without derates to write the model (raw), and the model's top (top).
views-sdc: views-netlist views-spef
	$(call view_sdc_mode,func)
	$(call view_sdc_mode,shift)
	@for corner in $(VIEWS_CORNERS); do \
	  common="--drop-drivers --transitions $(VIEWS_RUN)/transitions_$$corner.sdc --drop-exceptions"; \
	  tclsh $(FLOW_SCRIPTS)/view_sdc.tcl $(PROJECT)/flow/sdc/ddrc_func.sdc $(VIEWS_RUN)/ports_$$corner.sdc $$common && \
	  tclsh $(FLOW_SCRIPTS)/view_sdc.tcl $(PROJECT)/flow/sdc/ddrc_func.sdc $(VIEWS_RUN)/raw_$$corner.sdc $$common \
	    --drop-derates && \
	  tclsh $(FLOW_SCRIPTS)/view_sdc.tcl $(PROJECT)/flow/sdc/ddrc_func.sdc $(VIEWS_RUN)/top_$$corner.sdc $$common \
	    --drop-derates --ports-only \
	  || exit 1; \
	done > $(VIEWS_RUN)/model_sdc.log

# LIBERTY
# One corner a session: with several loaded, the fast model would get the
# slow clock-to-output and hide hold misses at the top. Each corner has a
# model for late paths (max) and one for early paths (min), which the top
# reads with read_liberty -max and -min.
views-liberty: views-sdc
	@for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory views-liberty-corner VIEWS_CORNER=$$corner || exit 1; \
	done

VIEWS_PORT_TIMING = $(VIEWS_STA) $(FLOW_SCRIPTS)/view_port_timing.tcl

.PHONY: views-liberty-corner
views-liberty-corner:
	$(call view_stage,liberty-$(VIEWS_CORNER),$(VIEWS_RUN)/netlist.sha256 $(VIEWS_RUN)/spef.sha256 \
	  $(VIEWS_RUN)/raw_$(VIEWS_CORNER).sdc $(VIEWS_RUN)/ports_$(VIEWS_CORNER).sdc $(VIEWS_RUN)/top_$(VIEWS_CORNER).sdc \
	  $(addprefix $(FLOW_SCRIPTS)/,view_load.tcl view_liberty.tcl view_port_timing.tcl view_liberty.py),\
	  $(VIEWS_TIMING_ENV) VIEW_CORNERS=$(VIEWS_CORNER) VIEW_MODEL_SDC=$(VIEWS_RUN)/raw_$(VIEWS_CORNER).sdc \
	    VIEW_LIBERTY=$(VIEWS_RUN)/raw_$(VIEWS_CORNER).lib \
	    $(VIEWS_STA) $(FLOW_SCRIPTS)/view_liberty.tcl > $(VIEWS_RUN)/liberty_$(VIEWS_CORNER).log 2>&1 && \
	  grep -q "VIEW LIBERTY DONE" $(VIEWS_RUN)/liberty_$(VIEWS_CORNER).log && \
	  $(call view_log_clean,$(VIEWS_RUN)/liberty_$(VIEWS_CORNER).log) && \
	  python3 $(FLOW_SCRIPTS)/view_liberty.py --wrapper $(VIEWS_DIR)/ddrc.v $(VIEWS_RUN)/ddrc_wrapper.v && \
	  VIEW_PORT_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(VIEWS_CORNER).lib $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_TT_1p8V_25C.lib)" \
	    VIEW_PORT_NETLIST=$(VIEWS_DIR)/ddrc.v VIEW_PORT_TOP=ddrc VIEW_PORT_SPEF=$(VIEWS_DIR)/ddrc_$(VIEWS_CORNER).spef \
	    VIEW_PORT_SDC=$(VIEWS_RUN)/ports_$(VIEWS_CORNER).sdc VIEW_PORT_TIMING=$(VIEWS_RUN)/block_$(VIEWS_CORNER).tsv \
	    $(VIEWS_PORT_TIMING) > $(VIEWS_RUN)/block_$(VIEWS_CORNER).log 2>&1 && \
	  $(call view_log_clean,$(VIEWS_RUN)/block_$(VIEWS_CORNER).log) && \
	  VIEW_PORT_LIBS=$(VIEWS_RUN)/raw_$(VIEWS_CORNER).lib VIEW_PORT_NETLIST=$(VIEWS_RUN)/ddrc_wrapper.v \
	    VIEW_PORT_TOP=ddrc_wrapper VIEW_PORT_SPEF= VIEW_PORT_SDC=$(VIEWS_RUN)/top_$(VIEWS_CORNER).sdc \
	    VIEW_PORT_TIMING=$(VIEWS_RUN)/raw_$(VIEWS_CORNER).tsv \
	    $(VIEWS_PORT_TIMING) > $(VIEWS_RUN)/raw_$(VIEWS_CORNER).log 2>&1 && \
	  $(call view_log_clean,$(VIEWS_RUN)/raw_$(VIEWS_CORNER).log) && \
	  grep -q "VIEW PORT TIMING DONE" $(VIEWS_RUN)/block_$(VIEWS_CORNER).log && \
	  grep -q "VIEW PORT TIMING DONE" $(VIEWS_RUN)/raw_$(VIEWS_CORNER).log && \
	  python3 $(FLOW_SCRIPTS)/view_liberty.py --raw $(VIEWS_RUN)/raw_$(VIEWS_CORNER).lib \
	    --block $(VIEWS_RUN)/block_$(VIEWS_CORNER).tsv --model $(VIEWS_RUN)/raw_$(VIEWS_CORNER).tsv \
	    --sdc $(VIEWS_RUN)/ports_$(VIEWS_CORNER).sdc --library ddrc_$(VIEWS_CORNER) \
	    --output-max $(VIEWS_DIR)/ddrc_$(VIEWS_CORNER)_max.lib --output-min $(VIEWS_DIR)/ddrc_$(VIEWS_CORNER)_min.lib,\
	  $(VIEWS_DIR)/ddrc_$(VIEWS_CORNER)_min.lib)

# CHECKS
# Each check has a fault target that feeds it a bad input and must see it
# fail. A check that cannot run fails too.
.PHONY: views-check views-check-fault views-lef-check views-lef-check-fault views-timing-check \
  views-timing-check-fault views-model-check views-model-check-fault views-gds-check views-gds-check-fault

VIEWS_CHECKS := views-lef-check views-timing-check views-model-check views-gds-check
VIEWS_CHECK_DIR = $(VIEWS_RUN)/checks
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

views-check:
	@passed=0; failed=0; \
	for step in $(VIEWS_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "views-check: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "views-check: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

views-check-fault:
	@passed=0; failed=0; \
	for step in $(addsuffix -fault,$(VIEWS_CHECKS)); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "views-check-fault: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "views-check-fault: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# PINS AND EDGES
# $(1) LEF, $(2) log
define views_lef_check
	mkdir -p $(VIEWS_CHECK_DIR); \
	VIEW_TECH_LEF=$(VIEWS_TECH_LEF) VIEW_LEF=$(1) $(VIEWS_OPENROAD) $(CHECKS)/views_lef_read.tcl > $(2) 2>&1 && \
	grep -q "VIEWS LEF READ" $(2) && ! grep -E "^(\[WARNING|\[ERROR|Error)" $(2) && \
	python3 $(CHECKS)/views_lef_check.py --lef $(1) --pins $(VIEWS_DIR)/ddrc_dfi_pins.csv \
	  --order $(PROJECT)/flow/ddrc_dfi_order.csv --netlist $(VIEWS_DIR)/ddrc.v >> $(2) 2>&1; \
	status=$$?; grep -E "^VIEWS LEF READ|^outline|^straps|^FAIL|^VIEWS LEF CHECK|Error" $(2); \
	[ $$status -eq 0 ] && grep -q "VIEWS LEF CHECK PASS" $(2)
endef

views-lef-check:
	@$(call views_lef_check,$(VIEWS_DIR)/ddrc.lef,$(VIEWS_CHECK_DIR)/views_lef_check.log)

# The fault swaps the first two pins of the PHY order and moves wd_valid
# to the south edge.
views-lef-check-fault:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@python3 $(PROJECT)/tests/cases/views_lef_fault.py $(VIEWS_DIR)/ddrc.lef $(PROJECT)/flow/ddrc_dfi_order.csv \
	  $(VIEWS_CHECK_DIR)/ddrc_lef_fault.lef
	@if ($(call views_lef_check,$(VIEWS_CHECK_DIR)/ddrc_lef_fault.lef,$(VIEWS_CHECK_DIR)/views_lef_fault.log)) \
	  > /dev/null; then echo "views-lef-check-fault: the check passed a wrong pin order"; exit 1; fi; \
	grep -q "FAIL  position 0 " $(VIEWS_CHECK_DIR)/views_lef_fault.log && \
	grep -q "FAIL  wd_valid is on the south edge, planned north" $(VIEWS_CHECK_DIR)/views_lef_fault.log && \
	echo "views-lef-check-fault: the check failed on the order and the edge, as it must"

# TIMING FROM THE VIEWS
# The hand-off SDC fixes one reference register for the port budgets at
# every corner, up to 4 ps off a corner's mean arrival, where sign-off picks
# the nearest register at each corner alone. Internal paths must agree
# exactly, so 5 ps is allowed.
VIEWS_TIMING_TOLERANCE = 0.005

# The views are checked before the whole sign-off run, so the command's
# slack check runs alone on the database for them. Its exit status is not
# used, because a slack miss is the whole run's to report, but its report
# must exist and the check reads every figure from it.
VIEWS_SLACK = $(abspath $(BUILD))/signoff/slack-$(FLOW_VARIANT)

.PHONY: views-slack
views-slack:
	$(call view_stage,slack,$(VIEWS_ODB) $(PROJECT)/design.json $(wildcard $(PROJECT)/flow/sdc/*) \
	  $(wildcard $(PROJECT)/signoff/*.toml),\
	  mkdir -p $(dir $(VIEWS_SLACK)) && \
	  { signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only slack -j $(JOBS) --out $(VIEWS_SLACK) \
	      > $(VIEWS_SLACK).log 2>&1; grep -E "slack" $(VIEWS_SLACK).log; \
	    test -s $(VIEWS_SLACK)/report.json; },\
	  $(VIEWS_SLACK)/report.json)

# $(1) fault script or empty, $(2) modes, $(3) corners, $(4) log
define views_timing_check
	mkdir -p $(VIEWS_CHECK_DIR); \
	python3 $(CHECKS)/views_timing_check.py --views $(VIEWS_DIR) --report $(VIEWS_SLACK)/report.json \
	  --odb $(VIEWS_ODB) --project $(PROJECT) --cell-lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
	  --macro-libs $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_TT_1p8V_25C.lib) \
	  --modes $(2) --corners $(3) --tolerance $(VIEWS_TIMING_TOLERANCE) --script $(CHECKS)/views_timing.tcl \
	  --sta "$(VIEWS_STA)" --log-dir $(VIEWS_CHECK_DIR) --fault "$(1)" > $(4) 2>&1; \
	status=$$?; cat $(4); [ $$status -eq 0 ] && grep -q "VIEWS TIMING CHECK PASS" $(4)
endef

views-timing-check: views-slack
	@$(call views_timing_check,,func shift,ss_100C_1v60 ff_n40C_1v95,$(VIEWS_CHECK_DIR)/views_timing_check.log)

# The fault takes the aging out of the late cell derate.
views-timing-check-fault: views-slack
	@if ($(call views_timing_check,$(PROJECT)/tests/cases/views_timing_fault.tcl,func,ss_100C_1v60,$(VIEWS_CHECK_DIR)/views_timing_fault.log)) \
	  > /dev/null; then echo "views-timing-check-fault: the check passed constraints without the aging"; exit 1; fi; \
	grep -q "FAIL  func ss_100C_1v60 setup" $(VIEWS_CHECK_DIR)/views_timing_fault.log && \
	echo "views-timing-check-fault: the check failed on the missing aging, as it must"

# TIMING MODEL AT THE TOP
# The model is read through a wrapper and compared with the block's own
# timing under the same port constraints. Its arcs are set from that timing
# at the specified output load, so only rounding is left there (2 ps). At
# four times that load the clock-to-output slope is write_timing_model's,
# with the cell derate, and runs up to about 13 ps short at ss (20 ps).
VIEWS_MODEL_LOAD = 0.080
VIEWS_MODEL_TOLERANCE = 0.002
VIEWS_MODEL_LOAD_TOLERANCE = 0.020

# $(1) model folder, $(2) corners, $(3) log
define views_model_check
	mkdir -p $(VIEWS_CHECK_DIR); \
	python3 $(CHECKS)/views_model_check.py --views $(VIEWS_DIR) --models $(1) --constraints $(VIEWS_RUN) \
	  --cell-lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
	  --macro-libs $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_TT_1p8V_25C.lib) \
	  --corners $(2) --extra-load $(VIEWS_MODEL_LOAD) \
	  --tolerance $(VIEWS_MODEL_TOLERANCE) --extra-tolerance $(VIEWS_MODEL_LOAD_TOLERANCE) \
	  --script $(CHECKS)/views_timing.tcl --sta "$(VIEWS_STA)" --log-dir $(VIEWS_CHECK_DIR) > $(3) 2>&1; \
	status=$$?; head -40 $(3); [ $$status -eq 0 ] && grep -q "VIEWS MODEL CHECK PASS" $(3)
endef

views-model-check:
	@$(call views_model_check,$(VIEWS_DIR),$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/views_model_check.log)

# The fault gives the early model the late clock-to-output, as a model
# written with several corners or one table for both sides would.
views-model-check-fault:
	@mkdir -p $(VIEWS_CHECK_DIR)/model_fault
	@python3 $(PROJECT)/tests/cases/views_model_fault.py $(VIEWS_DIR)/ddrc_ss_100C_1v60_max.lib \
	  $(VIEWS_CHECK_DIR)/model_fault/ddrc_ss_100C_1v60_max.lib $(VIEWS_CHECK_DIR)/model_fault/ddrc_ss_100C_1v60_min.lib
	@if ($(call views_model_check,$(VIEWS_CHECK_DIR)/model_fault,ss_100C_1v60,$(VIEWS_CHECK_DIR)/views_model_fault.log)) \
	  > /dev/null; then echo "views-model-check-fault: the check passed a late early model"; exit 1; fi; \
	grep -q "FAIL  ss_100C_1v60 load specified hold" $(VIEWS_CHECK_DIR)/views_model_fault.log && \
	echo "views-model-check-fault: the check failed on the late early model, as it must"

# GDS
# $(1) GDS, $(2) log
define views_gds_check
	mkdir -p $(VIEWS_CHECK_DIR); \
	python3 $(CHECKS)/views_gds_check.py --gds $(1) --top ddrc --netlist $(VIEWS_DIR)/ddrc.v --lef $(VIEWS_DIR)/ddrc.lef \
	  --layer-map $(VIEWS_LAYER_MAP) --layer-properties $(VIEWS_LAYER_PROPERTIES) > $(2) 2>&1; \
	status=$$?; cat $(2); [ $$status -eq 0 ] && grep -q "VIEWS GDS CHECK PASS" $(2)
endef

views-gds-check:
	@$(call views_gds_check,$(VIEWS_DIR)/ddrc.gds,$(VIEWS_CHECK_DIR)/views_gds_check.log)

# The fault empties the layout of the write-buffer SRAM.
views-gds-check-fault:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@python3 $(PROJECT)/tests/cases/views_gds_fault.py $(VIEWS_DIR)/ddrc.gds sky130_sram_1kbyte_1rw1r_32x256_8 \
	  $(VIEWS_CHECK_DIR)/ddrc_gds_fault.gds
	@if ($(call views_gds_check,$(VIEWS_CHECK_DIR)/ddrc_gds_fault.gds,$(VIEWS_CHECK_DIR)/views_gds_fault.log)) \
	  > /dev/null; then echo "views-gds-check-fault: the check passed an empty SRAM cell"; exit 1; fi; \
	grep -q "FAIL  sky130_sram_1kbyte_1rw1r_32x256_8 holds no layout" $(VIEWS_CHECK_DIR)/views_gds_fault.log && \
	echo "views-gds-check-fault: the check failed on the empty SRAM cell, as it must"
