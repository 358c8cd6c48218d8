# protocol models, run outside CI

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODELS := messages pipeline
# frozen is tellin_cpe, eco is tellin_cpe_eco with the forward from the write-back buffer
MODEL_SETTINGS ?= frozen eco
MODEL_RUNS := $(foreach m,$(MODELS),$(foreach s,$(MODEL_SETTINGS),$(m)_$(s)))

.PHONY: model model-tools
.SECONDARY: $(addprefix $(MODEL_DIR)/,$(addsuffix .m,$(MODEL_RUNS)) $(addsuffix .c,$(MODEL_RUNS)))

model-tools:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_DIR)/%_frozen.m: model/%.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  LATE_CHANGE: .*;/  LATE_CHANGE: false;/' $< > $@

$(MODEL_DIR)/%_eco.m: model/%.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  LATE_CHANGE: .*;/  LATE_CHANGE: true;/' $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

model: $(addprefix $(MODEL_DIR)/,$(MODEL_RUNS))
	@for m in $(MODEL_RUNS); do \
	  echo "model $$m"; \
	  ./$(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; status=$$?; \
	  grep -E "error\(s\) found|No error found|states, " $(MODEL_DIR)/$$m.log; \
	  test $$status -eq 0 || exit 1; \
	done
