# PROTOCOL MODELS (outside CI)
# Each model must report no error within MODEL_TIMEOUT seconds on MODEL_THREADS threads.

MODEL_DIR := build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODELS := credit owner_pipeline credit_order

.PHONY: model model-faults

# Smaller configurations are cut from their model into MODEL_DIR first.
model:
	@mkdir -p $(MODEL_DIR)
	@$(PYTHON) models/sizes.py --out $(MODEL_DIR)
	@for m in $(MODELS); do \
	  src=models/$$m.m; [ -f $$src ] || src=$(MODEL_DIR)/$$m.m; \
	  rumur --deadlock-detection stuck --threads $(MODEL_THREADS) $$src -o $(MODEL_DIR)/$$m.c || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$m $(MODEL_DIR)/$$m.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$m.log; then \
	    tail -n 40 $(MODEL_DIR)/$$m.log; echo "model $$m: FAIL (exit $$rc)"; exit 1; fi; \
	  echo "model $$m: $$(grep 'states,' $(MODEL_DIR)/$$m.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

# Every planted fault must be reported with its expected message.
model-faults:
	$(PYTHON) models/planted_faults.py --out $(MODEL_DIR)/faults --threads $(MODEL_THREADS) --timeout $(MODEL_TIMEOUT)
