# Reference model and Murphi models

MODEL_DIR := build/model
MODEL_THREADS := 2
MURPHI_MODELS := messages pipeline

.PHONY: model model-test
.PRECIOUS: $(MODEL_DIR)/%

# the Murphi models run outside CI (apt package rumur); each must end with no error
model: $(addprefix model-,$(MURPHI_MODELS))

$(MODEL_DIR)/%: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

model-%: $(MODEL_DIR)/%
	@echo "[model] checking $*"
	@start=$$(date +%s); \
	./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	echo "[model] $* took $$(( $$(date +%s) - start )) s"; \
	grep -A2 '^State Space Explored' $(MODEL_DIR)/$*.log | tail -1; \
	grep -q 'No error found' $(MODEL_DIR)/$*.log && [ $$status -eq 0 ] \
	  || { grep -B2 -A4 'error trace for\|violated' $(MODEL_DIR)/$*.log | head -20; exit 1; }

# the Python reference model's tests
model-test:
	python3 -m pytest -v tests/test_model.py
