MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_DIR := $(MODEL_ROOT)/build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

# The message model stops with no rule enabled once its offers are used up,
# so its deadlocks are caught by the liveness property, not by rumur.
define run_model
rumur --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(2) \
  --output $(MODEL_DIR)/$(1).c $(MODEL_ROOT)/model/murphi/$(1).m
gcc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 \
  || { grep -v 'explored\|constraints' $(MODEL_DIR)/$(1).log | tail -n 80; \
       echo "$(1): error found, or over $(MODEL_SECONDS) s"; exit 1; }
grep -A2 'State Space Explored' $(MODEL_DIR)/$(1).log
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	$(call run_model,hcm_messages,off)
	$(call run_model,hcm_pipeline,stuck)
