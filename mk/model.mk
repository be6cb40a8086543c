# Reference model, queue simulation and bench vectors

PYTHON ?= python3
MODEL_BUILD := $(or $(BUILD),build)/ref
MODEL_CASES := tests/cases
MODEL_VECTORS := rules.hex parse_vectors.hex

.PHONY: model-test model-queues vectors

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_model.py --self-test-bad

model-queues:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/queue_sim.py --jobs $(or $(JOBS),4) --log $(MODEL_BUILD)/queue_sim.log

# Compare against the files in tests/cases when CHECK=1, and rewrite them otherwise.
ifeq ($(CHECK),1)
vectors:
	mkdir -p $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_vectors.py --out $(MODEL_BUILD)/cases
	@for file in $(MODEL_VECTORS); do \
	  if cmp -s $(MODEL_BUILD)/cases/$$file $(MODEL_CASES)/$$file; then \
	    echo "$(MODEL_CASES)/$$file matches the generator"; \
	  else \
	    echo "$(MODEL_CASES)/$$file differs from the generator's output"; exit 1; \
	  fi; \
	done
else
vectors:
	$(PYTHON) model/gen_vectors.py --out $(MODEL_CASES)
endif
