MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIBS := -lpthread

# check_model(name, source): build the verifier and run it within the time limit
define check_model
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(2)
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c $(MODEL_LIBS)
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { sed 's/\x1b\[[0-9;]*m//g' $(MODEL_BUILD)/$(1).log | tail -40; echo "model $(1) FAILED"; exit 1; }
	sed 's/\x1b\[[0-9;]*m//g' $(MODEL_BUILD)/$(1).log | grep -E 'cover|states,|No error found'
endef

# check_fault(name, source, constant, expected error): the model with one
# rule removed must stop with exactly that error.
define check_fault
	sed 's/^  $(3) : true;/  $(3) : false;/' $(2) > $(MODEL_BUILD)/faults/$(1).m
	! cmp -s $(2) $(MODEL_BUILD)/faults/$(1).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/faults/$(1).c $(MODEL_BUILD)/faults/$(1).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/faults/$(1) $(MODEL_BUILD)/faults/$(1).c $(MODEL_LIBS)
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/faults/$(1) > $(MODEL_BUILD)/faults/$(1).log 2>&1
	sed 's/\x1b\[[0-9;]*m//g' $(MODEL_BUILD)/faults/$(1).log > $(MODEL_BUILD)/faults/$(1).trace
	grep -F '$(4)' $(MODEL_BUILD)/faults/$(1).trace \
	  || { echo "fault $(1) stopped for another reason"; exit 1; }
endef

.PHONY: model model-faults

model:
	mkdir -p $(MODEL_BUILD)
	$(call check_model,same_line,model/same_line.m)
	$(call check_model,slot_pipeline,model/slot_pipeline.m)

model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	$(call check_fault,same_line_no_hazard_check,model/same_line.m,HAZARD_CHECK,same-line CAS ahead of an older conflicting request)
	$(call check_fault,same_line_no_bank_check,model/same_line.m,BANK_CHECK,one write in flight per line)
	$(call check_fault,same_line_ready_ignores_input,model/same_line.m,READY_COUNTS_INPUT,request enters a full queue)
	$(call check_fault,slot_pipeline_no_bypass,model/slot_pipeline.m,BYPASS,ACT to a bank that is not ready)
	$(call check_fault,slot_pipeline_no_overlap_check,model/slot_pipeline.m,OVERLAP_CHECK,data-bus overlap or missing turnaround gap)
