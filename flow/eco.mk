# ECO ON THE ROUTED DATABASE
# The ECO reads the routed database of run $(FLOW_VARIANT) and writes run
# $(FLOW_VARIANT)_eco, which ORFS then finishes. ECO_INPUT can name the
# results folder of a run built elsewhere.
.PHONY: eco-parasitics eco-route eco

ECO_INPUT ?= $(FLOW_RESULTS)
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/ddrc/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_LOG = $(FLOW_WORK)/logs/sky130hd/ddrc/$(ECO_VARIANT)/eco_route.log
ECO_LOGS = $(foreach session,eco_route eco_clock_check eco_signals eco_finish,$(FLOW_WORK)/logs/sky130hd/ddrc/$(ECO_VARIANT)/$(session).log)

define eco_input_check
	@test -s $(ECO_INPUT)/6_final.odb || { echo "eco: $(ECO_INPUT) has no 6_final.odb, so there is no routed database to change"; exit 1; }
endef

# SIGN-OFF EXTRACTION
# The ECO repairs on sign-off's own per-corner parasitics of its input, made
# here by the sign-off command's extraction alone and kept while the input's
# hash is unchanged. An input built elsewhere (ECO_INPUT) needs ECO_SIGNOFF,
# a sign-off run folder whose report lists that database's hash. The ECO
# never falls back to the platform's rules, since those missed slew that
# sign-off then found (11 pins over 0.75 ns from a clean checkout of
# 7ca7ba6).
ECO_PARASITICS = $(FLOW_RUN)/eco_parasitics
ECO_EXTRACT = $(SIGNOFF_EXTRACT)
ECO_SIGNOFF ?= $(ECO_EXTRACT)
ECO_SPEF_DIR = $(ECO_PARASITICS)
ECO_SPEF_FILES = $(foreach corner,$(CLOCK_CORNERS),$(ECO_SPEF_DIR)/$(corner).spef)
ECO_INPUT_BUILD = $(if $(filter $(FLOW_RESULTS),$(ECO_INPUT)),finish)

eco-parasitics: $(ECO_INPUT_BUILD)
	$(eco_input_check)
	@mkdir -p $(ECO_PARASITICS)
	@hash=$$(sha256sum $(ECO_INPUT)/6_final.odb | cut -d' ' -f1); \
	if [ "$$(cat $(ECO_PARASITICS)/odb.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco: sign-off's parasitics of this database kept"; exit 0; \
	fi; \
	rm -f $(ECO_PARASITICS)/*; \
	if [ -n "$(ECO_INPUT_BUILD)" ] && [ "$(ECO_SIGNOFF)" = "$(ECO_EXTRACT)" ]; then \
	  $(MAKE) --no-print-directory signoff-extract || exit 1; \
	fi; \
	grep -qs "\"$$hash\"" $(ECO_SIGNOFF)/report.json || \
	  { echo "eco: $(ECO_SIGNOFF) holds no sign-off extraction of $(ECO_INPUT)/6_final.odb"; exit 1; }; \
	for corner in $(CLOCK_CORNERS); do cp $(ECO_SIGNOFF)/parasitics/$$corner.spef $(ECO_PARASITICS)/ || exit 1; done; \
	echo "$$hash" > $(ECO_PARASITICS)/odb.sha256; \
	echo "eco: sign-off's parasitics copied from $(ECO_SIGNOFF)"

# A buf_4 at the pin drives each long dout1 wire. Hold cells at the SRAM
# inputs are the smallest delay gate, added one a round until the pin has
# the margin. Paths that keep their extracted wires get a smaller one.
# Slew on the platform's extraction is judged 20% inside the 0.75 ns limit.
# A gate pin left over the antenna rule after a route gets a buf_8 of its
# own, whose input gate area is about six times a small gate's (eco.tcl).
# A net whose driver is already the strongest of its family gets a buf_16
# for each group of loads within 150 um (half-perimeter), and the slew
# rounds run up to five times (eco.tcl).
# A slew round whose new and resized cells find no place with the
# unchanged cells locked frees the unchanged cells within 20 um of them,
# then 40 and 80 (eco_slew.tcl).
# A slew round repairs functional setup on its routed wires to 0.21 ns,
# the gap between the platform's extraction and sign-off's on run r15's
# finished route (eco_slew.tcl). What the last round leaves is named
# (FLW-0918), and sign-off judges it.
ECO_ROUTE_SETTINGS = ECO_DOUT_BUFFER=sky130_fd_sc_hd__buf_4 ECO_HOLD_CELL=sky130_fd_sc_hd__dlygate4sd1_1 ECO_HOLD_MARGIN=0.05 ECO_REPAIR_HOLD_MARGIN=0.02 \
  ECO_SLEW_TARGET=0.60 ECO_ANTENNA_BUFFER=sky130_fd_sc_hd__buf_8 ECO_LOAD_SPAN=150 ECO_LOAD_BUFFER=sky130_fd_sc_hd__buf_16 ECO_SLEW_ROUNDS=5
ECO_SETTINGS = $(ECO_ROUTE_SETTINGS) ECO_UNLOCK_SPAN=20 ECO_SETUP_MARGIN=0.21
ECO_ROUTE_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,eco.tcl clock_common.tcl clock_route.tcl clock_windows.py scan_common.tcl fastroute.tcl global_route_setup.tcl tie_padding.tcl)
ECO_SCRIPTS = $(ECO_ROUTE_SCRIPTS) $(FLOW_SCRIPTS)/eco_slew.tcl
ECO_SESSION_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl

# The ECO runs in sessions (eco.tcl). The repair session routes the clock
# nets above the leaves alone, and the clock check judges that route. When
# it passes (FLW-0914), the signal session routes around the held clock
# nets and runs the slew rounds, and the finish session keeps that route.
# When it fails (FLW-0915), or the signal route leaves violations, the
# finish session routes every net again as release 1.0's ECO did and runs
# the slew rounds there. A database with nothing to repair leaves the
# repair session with its 6_1_fill.odb and no clock route. The ECO changes
# no constraint, so the input's final SDC serves the ECO run too.
# The whole route's state (eco_routed.odb) is kept with the hash of every
# input but eco_slew.tcl, ECO_UNLOCK_SPAN and ECO_SETUP_MARGIN. When that hash is unchanged,
# the finish session starts from it (ECO_RESUME=1) and only the slew
# rounds and fill run again.
ECO_ROUTE_HASH_ARGS = --config $(FLOW_CONFIG) ROUTING --text "$(ECO_ROUTE_SETTINGS)" \
  $(ECO_INPUT)/6_final.odb $(ECO_INPUT)/6_final.sdc $(ECO_SPEF_FILES) $(ECO_ROUTE_SCRIPTS) $(PROJECT)/flow/sdc/ddrc_func.sdc

eco-route: flow-kit eco-parasitics
	$(eco_input_check)
	$(call flow_stage,eco-route,--config $(FLOW_CONFIG) ROUTING --text "$(ECO_SETTINGS)" \
	  $(ECO_INPUT)/6_final.odb $(ECO_INPUT)/6_final.sdc $(ECO_SPEF_FILES) $(ECO_SCRIPTS) $(PROJECT)/flow/sdc/ddrc_func.sdc,\
	  mkdir -p $(ECO_RESULTS) && route_hash=$$($(STAGE_HASH) --text "threads $(FLOW_THREADS)" $(ECO_ROUTE_HASH_ARGS)) && \
	  if [ -s $(ECO_RESULTS)/eco_routed.odb ] && [ "$$(cat $(ECO_RESULTS)/eco_routed.sha256 2>/dev/null)" = "$$route_hash" ]; then \
	    echo "eco: the whole route has the same inputs and the slew rounds start from eco_routed.odb" && \
	    rm -f $(word 4,$(ECO_LOGS)) $(ECO_RESULTS)/6_1_fill.odb && \
	    $(ECO_SETTINGS) ECO_SESSION=finish ECO_WHOLE_ROUTE=1 ECO_RESUME=1 ECO_ROUTE_HASH=$$route_hash \
	      ECO_INPUT_ODB=$(ECO_RESULTS)/eco_routed.odb ECO_SPEF_DIR= \
	      $(ECO_SESSION_RUN) RUN_LOG_NAME_STEM=eco_finish > /dev/null && \
	    grep -q "FLW-0989" $(word 4,$(ECO_LOGS)); \
	  else \
	  rm -f $(ECO_LOGS) $(addprefix $(ECO_RESULTS)/,6_1_fill.odb eco_clock_routed.odb eco_signal_routed.odb eco_signal_route_left.txt eco_routed.odb eco_routed.sha256) && \
	  $(ECO_SETTINGS) ECO_SESSION=repair ECO_INPUT_ODB=$(ECO_INPUT)/6_final.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	    $(ECO_SESSION_RUN) RUN_LOG_NAME_STEM=eco_route > /dev/null && \
	  grep -q "FLW-0989" $(ECO_LOG) && \
	  { test ! -s $(ECO_RESULTS)/eco_clock_routed.odb || { \
	    $(ECO_SETTINGS) ECO_SESSION=clock_check ECO_INPUT_ODB=$(ECO_RESULTS)/eco_clock_routed.odb ECO_SPEF_DIR= \
	      $(ECO_SESSION_RUN) RUN_LOG_NAME_STEM=eco_clock_check > /dev/null && \
	    grep -q "FLW-0989" $(word 2,$(ECO_LOGS)) && \
	    if grep -q "FLW-0914" $(word 2,$(ECO_LOGS)); then \
	      $(ECO_SETTINGS) ECO_SESSION=signals ECO_INPUT_ODB=$(ECO_RESULTS)/eco_clock_routed.odb ECO_SPEF_DIR= \
	        $(ECO_SESSION_RUN) RUN_LOG_NAME_STEM=eco_signals > /dev/null && \
	      grep -q "FLW-0989" $(word 3,$(ECO_LOGS)) && test -s $(ECO_RESULTS)/eco_signal_routed.odb && \
	      $(ECO_SETTINGS) ECO_SESSION=finish ECO_WHOLE_ROUTE=0 ECO_ROUTE_HASH=$$route_hash ECO_INPUT_ODB=$(ECO_RESULTS)/eco_signal_routed.odb ECO_SPEF_DIR= \
	        $(ECO_SESSION_RUN) RUN_LOG_NAME_STEM=eco_finish > /dev/null; \
	    elif grep -q "FLW-0915" $(word 2,$(ECO_LOGS)); then \
	      $(ECO_SETTINGS) ECO_SESSION=finish ECO_WHOLE_ROUTE=1 ECO_ROUTE_HASH=$$route_hash \
	        ECO_INPUT_ODB=$(ECO_RESULTS)/eco_clock_routed.odb ECO_SPEF_DIR= \
	        $(ECO_SESSION_RUN) RUN_LOG_NAME_STEM=eco_finish > /dev/null; \
	    else \
	      echo "eco: the clock check gave no verdict"; false; \
	    fi && grep -q "FLW-0989" $(word 4,$(ECO_LOGS)); }; }; \
	  fi && \
	  test -s $(ECO_RESULTS)/6_1_fill.odb && \
	  cp $(ECO_INPUT)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO_INPUT)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	  cp $(ECO_INPUT)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v,\
	  $(ECO_RESULTS)/6_1_fill.odb)
	@grep -hE "FLW-09(78|8[0-9]|91|1[3-9]|23)" $(ECO_LOG) $$(ls $(wordlist 2,4,$(ECO_LOGS)) 2>/dev/null)

eco: eco-route
	$(eco_input_check)
	$(call flow_stage,eco,--text final $(FLOW_RUN)/eco-route.sha256 $(FLOW_SCRIPTS)/eco_supplies.tcl,\
	  ECO_SUPPLY_ODB=$(ECO_RESULTS)/6_1_fill.odb openroad -no_init -exit $(FLOW_SCRIPTS)/eco_supplies.tcl \
	    > $(FLOW_RUN)/eco_supplies.log 2>&1 && grep FLW-0993 $(FLOW_RUN)/eco_supplies.log && \
	  $(ECO_ORFS) do-6_report do-gds,\
	  $(ECO_RESULTS)/6_final.gds)
	@test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.v && test -s $(ECO_RESULTS)/6_final.spef
