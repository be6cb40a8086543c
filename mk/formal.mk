# Protocol models

PYTHON ?= python3
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_LIMIT ?= 300

MODEL_CHECK = $(PYTHON) formal/run_model.py --build $(BUILD)/formal \
	--limit $(MODEL_LIMIT) --rumur $(RUMUR) --cc $(MODEL_CC)
MODEL_RUN = $(MODEL_CHECK) --threads $(JOBS)

# Search on one thread where it is quick, so that the counterexample is the
# shortest and the same on every run. The two long searches use every thread
# and their traces vary from run to run.
MODEL_FAULT_RUN = $(MODEL_CHECK) --threads 1

# Check the shipped rules
.PHONY: model
model:
	$(MODEL_RUN) formal/slot_protocol.m formal/tracker_pipeline.m

# Show that each pre-fix rule gives its counterexample
.PHONY: model-faults
model-faults:
	$(MODEL_FAULT_RUN) --expect-error --set GEN_BUMP_EVERY_SQUASH=true formal/slot_protocol.m
	$(MODEL_FAULT_RUN) --expect-error --set RELEASE_KEEPS_EDIT=true formal/slot_protocol.m
	$(MODEL_FAULT_RUN) --expect-error --set RELEASE_KEEPS_LINES=true formal/slot_protocol.m
	$(MODEL_FAULT_RUN) --expect-error --set NO_FORWARD=true formal/tracker_pipeline.m
	$(MODEL_FAULT_RUN) --expect-error --set NO_QUEUE_FORWARD=true formal/tracker_pipeline.m
	$(MODEL_FAULT_RUN) --expect-error --set WRITE_PRIORITY=true formal/tracker_pipeline.m
	$(MODEL_RUN) --expect-error --set NO_MISS_SLOT=true formal/tracker_pipeline.m
	$(MODEL_FAULT_RUN) --expect-error --set NO_MISS_RESERVE=true formal/tracker_pipeline.m
	$(MODEL_RUN) --expect-error --set ENTRIES=4 --set MISS_BOUND=11 \
		--set LOWEST_WOKEN_FIRST=true formal/tracker_pipeline.m
